# Clock trees of one mode on the final database: branches, macro leads and port registers, per corner
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl

set mode $::env(FLOW_MODE)
set reports $::env(FLOW_REPORTS)
set spef $::env(FLOW_PARASITICS)
if {![file exists $spef]} {
    error "no parasitics at $spef"
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# Walk a clock from its port down to the pins that it clocks. Every buffer and clock gate gets its
# branch, the innermost clock gate above it or the ungated trunk, and every other clock pin gets its
# branch and the number of clock gates above it.
proc walk_tree {clock} {
    global branch_of levels_of buffers gates
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set pending [list [list $net $clock:trunk 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net branch levels
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend gates $clock [$inst getName]
                set inner [string map {\\ {}} [$inst getName]]
                dict set branch_of [$inst getName] $branch
                lappend pending [list [[$inst findITerm GCLK] getNet] $clock:$inner [expr {$levels + 1}]]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                dict lappend buffers $clock [$inst getName]
                dict set branch_of [$inst getName] $branch
                lappend pending [list [[$inst findITerm Y] getNet] $branch $levels]
            } else {
                dict set branch_of [$inst getName] $branch
                dict set levels_of [$inst getName] $levels
            }
        }
    }
}

set branch_of {}
set levels_of {}
set buffers {}
set gates {}
foreach clock {clk hclk} {
    walk_tree $clock
}

# Register clock pins of each branch, and the buffers each branch holds
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
    if {![dict exists $branch_of [$inst getName]]} continue
    dict lappend registers [dict get $branch_of [$inst getName]] $inst
}
set branch_buffers {}
dict for {clock names} $buffers {
    foreach name $names {
        dict incr branch_buffers [dict get $branch_of $name]
    }
}

proc statistics {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [mean $values] [lindex $sorted end]
}

proc register_clock_pin {inst} {
    get_pins [string map {\\ {}} [$inst getName]]/CLK
}

# Registers that take a port's input, or drive a port, with nothing but logic between
proc port_registers {ports direction} {
    if {$direction eq "input"} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set found {}
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict set found [$inst getName] $inst
        }
    }
    dict values $found
}

set port_groups {
    {res_ input clk {res_valid res_last res_data[*]}}
    {res_ output clk {res_ready}}
    {coef_ input clk {coef_ready}}
    {coef_ output clk {coef_valid coef_last coef_data[*]}}
    {md_ input clk {md_threshold[*] md_threshold_block[*]}}
    {md_ output clk {md_valid md_no_winner md_block[*] md_candidate[*] md_type[*] md_cost[*]}}
    {AHB input hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}}
    {AHB output hclk {hrdata[*] hreadyout hresp irq}}
}
set port_flops {}
foreach group $port_groups {
    lassign $group prefix direction clock patterns
    dict set port_flops "$prefix $direction" [port_registers [get_ports $patterns] $direction]
}

# The reference register whose arrival the port budgets count from
set reference {}
foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock: no reference register, so the tree is not seen as built"
    }
    dict set reference $clock [lindex $words $at+1]
}

foreach corner {ss ff} {
    set file [open $reports/clock_structure_$corner.txt w]
    set run [expr {[info exists ::env(FLOW_RUN)] && $::env(FLOW_RUN) ne "" ? " of run $::env(FLOW_RUN)" : ""}]
    puts $file "Clock structure of mode $mode at [string toupper $corner], written by flow/clock_structure.tcl from"
    puts $file "[file tail $::env(FLOW_INPUT)] and [file tail $spef]$run. Arrivals are midway between early and late, in ps."
    puts $file ""

    # Trees
    puts $file [format "%-6s %8s %12s %10s %10s" clock buffers "clock gates" registers macros]
    foreach clock {clk hclk} {
        set count 0
        set macro_count 0
        dict for {branch insts} $registers {
            if {[string match $clock:* $branch]} {
                incr count [llength $insts]
            }
        }
        foreach inst [sram_macros] {
            if {[string match $clock:* [dict get $branch_of [$inst getName]]]} {
                incr macro_count
            }
        }
        set gate_count [expr {[dict exists $gates $clock] ? [llength [dict get $gates $clock]] : 0}]
        puts $file [format "%-6s %8d %12d %10d %10d" $clock [llength [dict get $buffers $clock]] $gate_count $count $macro_count]
    }
    puts $file ""

    # Branches
    set arrival {}
    puts $file [format "%-34s %6s %9s %8s %8s %8s %8s %8s" branch levels registers buffers \
        "min" "mean" "max" "skew"]
    foreach branch [lsort [dict keys $registers]] {
        set times {}
        foreach inst [dict get $registers $branch] {
            set time [clock_arrival [register_clock_pin $inst] $corner]
            dict set arrival [$inst getName] $time
            lappend times $time
        }
        lassign [statistics $times] low average high
        set first [lindex [dict get $registers $branch] 0]
        set levels [expr {[dict exists $levels_of [$first getName]] ? [dict get $levels_of [$first getName]] : 0}]
        set count [expr {[dict exists $branch_buffers $branch] ? [dict get $branch_buffers $branch] : 0}]
        puts $file [format "%-34s %6d %9d %8d %8.1f %8.1f %8.1f %8.1f" $branch $levels [llength $times] $count \
            $low $average $high [expr {$high - $low}]]
    }
    puts $file ""

    # Macros against their request flops
    puts $file "Lead is the request flops' mean arrival less the macro's, positive when the macro is clocked first."
    puts $file ""
    puts $file [format "%-40s %-18s %-28s %6s %8s %6s %8s %8s" macro master branch levels clock flops "flops" lead]
    set leads {}
    foreach inst [sram_macros] {
        lassign [macro_clock_lead $inst $corner] macro_time flop_time lead
        lappend leads $lead
        set name [string map {\\ {}} [$inst getName]]
        puts $file [format "%-40s %-18s %-28s %6d %8.1f %6d %8.1f %8.1f" $name [[$inst getMaster] getName] \
            [dict get $branch_of [$inst getName]] [dict get $levels_of [$inst getName]] $macro_time \
            [llength [request_flops $inst]] $flop_time $lead]
    }
    lassign [statistics $leads] low average high
    puts $file [format "lead over %d macros: min %.1f, mean %.1f, max %.1f" [llength $leads] $low $average $high]
    puts $file ""

    # Port registers against the arrival the budgets count from
    set mean_arrival {}
    foreach clock {clk hclk} {
        dict set mean_arrival $clock [mean_clock_arrival $clock $corner]
        set pin [dict get $reference $clock]
        puts $file [format "%s: mean register arrival %.1f, reference register %s at %.1f" $clock \
            [dict get $mean_arrival $clock] [string map {\\ {}} [get_full_name $pin]] [clock_arrival $pin $corner]]
    }
    puts $file ""
    puts $file [format "%-14s %9s %8s %8s %8s %8s %10s  %s" "port group" registers min mean max spread \
        "from mean" branches]
    foreach group $port_groups {
        lassign $group prefix direction clock
        set times {}
        set on {}
        foreach inst [dict get $port_flops "$prefix $direction"] {
            if {[dict exists $arrival [$inst getName]]} {
                lappend times [dict get $arrival [$inst getName]]
            } else {
                lappend times [clock_arrival [register_clock_pin $inst] $corner]
            }
            dict incr on [dict get $branch_of [$inst getName]]
        }
        if {![llength $times]} {
            error "no registers at the $direction ports of $prefix"
        }
        lassign [statistics $times] low average high
        puts $file [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f %10.1f  %s" "$prefix $direction" [llength $times] \
            $low $average $high [expr {$high - $low}] [expr {$average - [dict get $mean_arrival $clock]}] \
            [join [lmap {branch count} $on { format "%s %d" $branch $count }] ", "]]
    }
    close $file
    puts "clock structure: wrote $reports/clock_structure_$corner.txt"
}
