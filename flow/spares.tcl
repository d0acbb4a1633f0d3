# Spare cell clusters and the metal revision's tie cell pairs, at the places of the spare plan
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set orients {N R0 FS MX FN MY S R180}

proc hold_in_place {inst orient x y} {
    $inst setOrient [dict get $::orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set file [open $::env(FLOW_SPARE_PLAN)]
set clusters 0
set cells 0
set tie_nets {}
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        cluster {
            lassign $line kind index name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name exists already"
            }
            set inst [odb::dbInst_create $block $master $name]
            hold_in_place $inst $orient $x $y
            incr cells

            # One TIELO and one TIEHI a cluster. Every input goes low but SETN of the reset flop,
            # which stays high, so that flop sits in reset with a known output.
            foreach level {low high} {
                set net_name spare_${index}_$level
                if {[$block findNet $net_name] eq "NULL"} {
                    lappend tie_nets [odb::dbNet_create $block $net_name]
                    if {$level eq "low"} {
                        incr clusters
                    }
                }
            }
            set low [$block findNet spare_${index}_low]
            set high [$block findNet spare_${index}_high]
            switch -glob $master_name {
                TIELO* { [$inst findITerm L] connect $low }
                TIEHI* { [$inst findITerm H] connect $high }
                default {
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                            continue
                        }
                        if {[$mterm getName] eq "SETN"} {
                            [$inst findITerm SETN] connect $high
                        } else {
                            [$inst findITerm [$mterm getName]] connect $low
                        }
                    }
                }
            }

            # The tree builder stops at a flop held by dont_touch, so only gates and ties get it
            if {![string match *DFF* $master_name] && ![string match SDF* $master_name]} {
                $inst setDoNotTouch 1
            }
        }
        revision {
            lassign $line kind bit name master_name x y orient
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "spares: no revision cell $name of $master_name"
            }
            hold_in_place $inst $orient $x $y
            $inst setDoNotTouch 1
        }
        default {
            error "spares: can't read plan line: $line"
        }
    }
}
close $file

# The tie nets are held only once every pin is on them: a held net takes no new pin
foreach net $tie_nets {
    $net setDoNotTouch 1
}
if {$clusters == 0} {
    error "spares: the plan holds no cluster"
}
global_connect
puts "spares: $clusters clusters, $cells cells"

write_stage
