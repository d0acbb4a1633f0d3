# Pins by edge, each bus in bit order, and the pin order file for the hand-off
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly over a stretch of one edge, in list order: south to north on the west
# and east edges, west to east on the north and south edges
set pin_order {}
proc place_edge {edge layer from to pins} {
    set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
    set at $from
    foreach pin $pins {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $::die_width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $::die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        lappend ::pin_order [list $edge $pin $layer]
        set at [expr {$at + $step}]
    }
}

# Residual input, west, beside the residual buffer column
place_edge west M4 [expr {0.1 * $die_height}] [expr {0.95 * $die_height}] \
    [list res_ready res_valid res_last {*}[bus res_data 128]]

# Coefficient output, east, in front of the coefficient buffer and above it
place_edge east M4 [expr {0.1 * $die_height}] [expr {0.7 * $die_height}] \
    [list coef_ready coef_valid coef_last {*}[bus coef_data 128]]

# Mode decision, north, in the corner between the residual buffer and the inverse transpose row
set corner_left [expr {$core_margin_x + $west_strip + 10.0}]
place_edge north M5 $corner_left [expr {$corner_left + $north_corner + 10.0}] \
    [list {*}[bus md_threshold 32] {*}[bus md_threshold_block 8] md_valid md_no_winner \
    {*}[bus md_block 8] {*}[bus md_candidate 8] {*}[bus md_type 4] {*}[bus md_cost 32]]

# AHB-Lite, scan, clocks and resets, south, along the register file band
set ahb_inputs [list hsel {*}[bus haddr 12] {*}[bus htrans 2] hwrite {*}[bus hsize 3] {*}[bus hburst 3] \
    {*}[bus hprot 4] {*}[bus hwdata 32] hready]
set ahb_outputs [list {*}[bus hrdata 32] hreadyout hresp irq]
place_edge south M5 [expr {0.08 * $die_width}] [expr {0.92 * $die_width}] \
    [list {*}[bus scan_in 16] scan_en rst_n clk hresetn hclk {*}$ahb_inputs {*}$ahb_outputs {*}[bus scan_out 16]]

# Pin order: edge, position along it, port, layer and centre in um
set order [open $::env(FLOW_PIN_ORDER) w]
puts $order "# edge index port layer x y"
set index 0
set last ""
foreach entry $pin_order {
    lassign $entry edge pin layer
    if {$edge ne $last} {
        set index 0
        set last $edge
    }
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $order [format "%-5s %3d %-22s %s %8.3f %8.3f" $edge $index $pin $layer $x $y]
    incr index
}
close $order

write_stage
