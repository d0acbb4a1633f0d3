# Outline, macro rows and taps
source [file join [file dirname [info script]] setup.tcl]

# Outline
set core_height [expr {$core_rows * 0.27}]
set core_width [expr {$core_rows * 0.405}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Macros go on the site grid in x and on a 2.16 um grid in y, where the rows meet the M4 tracks
# of their pins.
set block [ord::get_db_block]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

proc on_sites {x} {
    expr {$::core_margin_x + ceil(round(($x - $::core_margin_x) / 0.054 * 1000) / 1000.0) * 0.054}
}

proc on_rows {y {way round}} {
    expr {[tcl::mathfunc::$way [expr {round($y / 2.16 * 1000) / 1000.0}]] * 2.16}
}

proc find_bank {buffer index master} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master &&
            [regexp "(^|\\.)$buffer\\.g_bank\\\[$index\\\]\\.u_sram\\.u_macro\$" [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no $master for bank $index of $buffer"
}

# Places one bank and returns its right edge
proc place_bank {buffer index master x y orient} {
    set inst [find_bank $buffer $index $master]
    place_macro -macro_name [$inst getName] -location [list [on_sites $x] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    ord::dbu_to_microns [[$inst getBBox] xMax]
}

# Master sizes
proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}
lassign [size_of fakeregfile_128x64] wide_width wide_height
lassign [size_of fakeregfile_64x64] small_width small_height
lassign [size_of fakeram7_128x64] single_width single_height

# Residual buffer: a column on the west edge, bank 0 at the top, pins facing east. At the strip's
# edge the pins would end 1 nm short of an M3 track, where the router left 1,700 spacing faults
# on M4 beside the macros' supply pins. One site further east they end midway between two
# tracks, as the rows' pins do.
set x [expr {$core_left + $west_strip + 0.054}]
set y [on_rows [expr {$core_top - $wide_height}] floor]
for {set bank 0} {$bank < 4} {incr bank} {
    place_bank u_resbuf $bank fakeregfile_128x64 $x $y MY
    set y [on_rows [expr {$y - $wide_height}] floor]
}
set rows_left [expr {$core_left + $west_strip + $wide_width + $collar_channel}]

# An eight-bank row of four mirrored pairs, west to east, banks 2k and 2k+1 in pair k
proc place_row {buffer master left bottom} {
    lassign [size_of $master] width height
    set x $left
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [place_bank $buffer [expr {2 * $pair}] $master $x $bottom MY]
        set x [place_bank $buffer [expr {2 * $pair + 1}] $master [expr {$x + $::collar_channel}] $bottom R0]
        set x [expr {$x + $::macro_gap}]
    }
    expr {$x - $::macro_gap}
}

# Forward path along the south half, west to east: the row-result store beside the residual
# buffer's collars, the coefficient buffer in front of the east edge as two rows of two pairs
set rowstore_bottom [on_rows [expr {$core_bottom + $south_band}] ceil]
set rowstore_right [place_row u_rowstore fakeregfile_128x64 $rows_left $rowstore_bottom]

set coefficient_left [expr {$core_right - $east_strip - 4 * $single_width - 2 * $collar_channel - $macro_gap}]
if {$coefficient_left < $rowstore_right + $east_strip} {
    error "the coefficient buffer runs into the row-result store: make the core wider"
}
set y $rowstore_bottom
for {set row 0} {$row < 2} {incr row} {
    set x $coefficient_left
    for {set pair 0} {$pair < 2} {incr pair} {
        set bank [expr {4 * $row + 2 * $pair}]
        set x [place_bank u_coefbuf $bank fakeram7_128x64 $x $y MY]
        set x [place_bank u_coefbuf [expr {$bank + 1}] fakeram7_128x64 [expr {$x + $collar_channel}] $y R0]
        set x [expr {$x + $macro_gap}]
    }
    set y [on_rows [expr {$y + $single_height + $macro_gap}] ceil]
}
set coefficient_top $y

# Inverse path along the north half, east to west: the forward transpose row in the middle against
# the east edge, the inverse transpose row along the north edge, and the corner at the north-west
# for the SSE and the mode decision pins
set row_width [expr {8 * $small_width + 4 * $collar_channel + 3 * $macro_gap}]
set inverse_bottom [on_rows [expr {$core_top - $small_height}] floor]
set forward_bottom [on_rows [expr {($coefficient_top + $inverse_bottom - $small_height) / 2}]]
place_row u_fwd_transpose fakeregfile_64x64 [expr {$core_right - $east_strip - $row_width}] $forward_bottom
place_row u_inv_transpose fakeregfile_64x64 [expr {$rows_left + $north_corner}] $inverse_bottom
if {$forward_bottom < $coefficient_top + 2 * $macro_halo} {
    error "the forward transpose row runs into the coefficient buffer: make the core taller"
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
