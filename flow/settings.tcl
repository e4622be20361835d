# ==============================================================================
# settings.tcl    layout settings of dmttx by flow stage
# ==============================================================================

set design        dmttx
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set netlist       $::env(FLOW_NETLIST)
# The build's flow constraints: the block's, or a grade's that sets its own
# core period (make passes FLOW_SDC).
set flow_sdc      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/dmttx_flow.sdc"}]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs    [lmap name {64x64 128x64} { string cat $platform_dir/lef/fakeregfile_${name}.lef }]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die width and height in um for each build, keyed by POINTS and, for the
# compact build (make's OUTLINE = c), the outline's name, as derived in the
# floorplan document. The core sits four rows in from every die edge.
set outlines {
    2    {193.968  121.230}
    4    {212.112  132.570}
    4_c  {200.000  125.000}
}
set core_margin   1.080

# Macro keep-outs: the pin side gets a channel for the pin registers and hold
# buffers, the other sides a halo.
set channel       6.0
set halo          2.0
set west_strip    10.0

# Soft blockage depth across each open end of a pin channel
set mouth_depth   2.0

# Macro lower edges stand on a multiple of 2.16 um from the die origin, the
# least common multiple of the row height and the M4 pitch. The macros' M4
# pins then lie on tracks, without which the router finds no access to them.
set macro_pitch_y 2.160

# Rows in the pin channels stop this far from the macro, so that the M1 and
# M2 rails keep their spacing to the macro's obstruction.
set rail_gap      0.5

# Routing tracks: layer, x offset, x pitch, y offset, y pitch
set tracks {
    M1  0.009  0.036  0.009  0.036
    M3  0.009  0.036  0.009  0.036
    M4  0.009  0.036  0.012  0.048
    M5  0.012  0.048  0.012  0.048
    M6  0.012  0.048  0.016  0.064
    M7  0.016  0.064  0.016  0.064
    M8  0.116  0.080  0.116  0.080
    M9  0.116  0.080  0.116  0.080
}

# M2 tracks repeat with the row, where the cells' pins lie, rather than at a
# fixed pitch.
set m2_row_tracks {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# Tap cells, at most this far apart in a row
set tap_distance  25.0

# Pin edges and layers
set pin_hor_layer M4
set pin_ver_layer M5

# Pins of every four-point build: those of dmttx4's abstract at release 2.0.
# The compact build moves each group of that table's pins along its edge; a
# group ends where two neighbours stand more than this far apart, in um.
set pin_table     flow/dmttx4_pins.tsv
set pin_group_gap 10.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps: layer, width, spacing between VDD and VSS, pitch of the pair, offset
set grid_straps {
    M5  0.120  0.072   2.700   0.300
    M6  0.288  0.096   5.400   0.513
    M7  0.544  2.156   5.400   2.000
    M8  2.000  1.000   6.000   1.000
    M9  2.000  1.000   6.000   1.000
}

# Straps over each macro, from its lower-left corner: the same columns and a
# count of pairs
set bank_straps {
    M5  0.216  0.072   0.900   0.300  7
    M7  0.544  0.806   2.700   0.300  3
}
set table_straps {
    M5  0.120  0.072   2.700   0.300  3
}

# Via cut pitches that the deck accepts above M5
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Bumps: centres at (x0 + 50i, y0 + 50j) um from the die corner, VDD where
# i + j is even, with x0 = y0 = 12.5 um. The compact outline, four pitches
# wide, centres its four columns: x0 = 25 um, so that every lane of an
# abutted row sees the bumps at the same place. Three rows of pads fit on
# the die at every outline.
set bump_pitch    50.0
set bump_offset   12.5
set bump_offsets  {200.000 {25.0 12.5}}
set bump_pad      16.0
set bump_count    12

# Centre of bump (0, 0) on a die of the given width, in um
proc bump_origin {die_width} {
    set key [format %.3f $die_width]
    if {[dict exists $::bump_offsets $key]} {
        return [dict get $::bump_offsets $key]
    }
    list $::bump_offset $::bump_offset
}

# Resistance of M8 and M9, which the kit's RC table leaves at zero
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set routing_layers    $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set clock_layers      M4-$MAX_ROUTING_LAYER
set place_density     0.62
set setup_margin      0.0
set place_seed        1

# Ports that keep no buffer of their own: the clocks, which get trunks,
# scan_mode, which sign-off holds by case analysis, scan_en, which gets a
# tree of its own, and the chain ends, which the stitch joins to the first
# and last flops.
set unbuffered_ports  {clk_core clk_reg scan_clk scan_mode scan_en scan_in* scan_out*}
set port_buffer_cell  BUFx2_ASAP7_75t_R
