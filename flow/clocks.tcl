# Clock arrivals of the macros and of the collar flops that drive them, shared by the tree stage
# and the reports

# The clock pins of a macro
proc macro_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Where the tree's clock enters a macro: the CLK pin of the clock gate that drives a clock pin
# alone, else the clock pin itself
proc macro_clock_entries {inst} {
    set entries {}
    foreach iterm [macro_clock_pins $inst] {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK" && [llength [$net getITerms]] == 2} {
            lappend entries [[$driver getInst] findITerm CLK]
        } else {
            lappend entries $iterm
        }
    }
    return $entries
}

proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The flops whose outputs reach the macro's inputs through inverters and buffers alone: the
# collar's request flops. Every flop with a scan twin has only an inverted output, so synthesis
# puts an inverter behind most of them.
proc request_flops {inst} {
    set flops {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {[[$cell getMaster] isSequential]} {
                dict set flops [$cell getName] $cell
                break
            }
            if {![regexp {^(INV|BUF)x} [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
    }
    dict values $flops
}

# Rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at [get_full_name $pin] in $corner"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# How much earlier the macro's clock arrives than its request flops' clocks on average, per corner
proc macro_clock_lead {inst corner} {
    set macro [mean [lmap iterm [macro_clock_pins $inst] { clock_arrival [sta_pin $iterm] $corner }]]
    set flops [mean [lmap flop [request_flops $inst] { clock_arrival [get_pins [string map {\\ {}} [$flop getName]]/CLK] $corner }]]
    list $macro $flops [expr {$flops - $macro}]
}
