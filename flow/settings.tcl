# DESIGN
set design cheviot_oec
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/cheviot_oec"}]
set threads 6

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set slow_libs {}
foreach vt {LVT RVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [lmap name $macros { string cat $platform/lib/NLDM/$name.lib }]
set macro_lefs [lmap name $macros { string cat $platform/lef/$name.lef }]

# The platform's list, plus every flop without an LVT scan twin.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_R
}

# SYNTHESIS
set clock_period 1111
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set flatten_modules {oec_sram_* oec_sync oec_clock_gate}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set utilization 0.46
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# M5 straps of the core grid, a VDD and a VSS strap in each pitch, from the core's west edge
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Macros along the south (encoder) and north (decoder) edges. A row starts a group at a fraction
# of the core width, and "+" continues the group after the previous macro and its gap. Pins face
# the logic that reads them, and tall macros of the two bands never share an x range.
set macro_plan {
  south 0.010 u_host_skid/u_ram0    fakeregfile_64x64  east 8
  south +     u_host_skid/u_ram1    fakeregfile_64x64  west 4
  south +     u_host_skid/u_ram2    fakeregfile_64x64  east 8
  south +     u_host_skid/u_ram3    fakeregfile_64x64  west 0
  south 0.207 u_order_table/u_bank0 fakeram_256x128    east 12
  south +     u_order_table/u_bank1 fakeram_256x128    west 4
  south +     u_encoder/u_program0  fakeram_256x128    east 12
  south +     u_encoder/u_program1  fakeram_256x128    west 0
  south 0.546 u_encoder/u_header    fakeram7_128x64    east 0
  south 0.830 u_encoder/u_sequence  fakeregfile_128x64 west 0
  north 0.036 u_order_table/u_bank2 fakeram_256x128    east 12
  north +     u_order_table/u_bank3 fakeram_256x128    west 0
  north 0.490 u_decoder/u_sequence  fakeregfile_128x64 west 0
  north 0.546 u_decoder/u_header    fakeram7_128x64    east 0
  north 0.625 u_decoder/u_program0  fakeram_256x128    east 12
  north +     u_decoder/u_program1  fakeram_256x128    west 0
  north 0.800 u_wire_skid/u_ram0    fakeregfile_64x64  east 8
  north +     u_wire_skid/u_ram1    fakeregfile_64x64  west 4
  north +     u_wire_skid/u_ram2    fakeregfile_64x64  east 8
  north +     u_wire_skid/u_ram3    fakeregfile_64x64  west 0
}

# Ports by name, edge, stretch of the edge (fractions from its south or west end) and layer.
set pin_plan {
  {^host_in_}                           west  0.02  0.48  M4
  {^host_out_}                          west  0.52  0.98  M4
  {^wire_out_}                          east  0.02  0.48  M4
  {^wire_in_}                           east  0.52  0.98  M4
  {^reg_}                               north 0.40  0.60  M5
  {^(clk|rst_n)$}                       south 0.005 0.015 M5
  {^scan_(en|(in|out)\[[0-7]\])$}       south 0.10  0.90  M5
  {^scan_(in|out)\[([89]|1[0-5])\]$}    north 0.65  0.95  M5
}

# SCAN
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set sdc constraints/func.sdc
# The densest logic (decoder scale, encoder crossbar) reached 1,800 signal pins per 100 um2 at 0.62
# and held the worst routing hotspots. A placement at 0.50 without the timing mode had no 40 x 25 um
# tile above 1,500 (run 11).
set place_density 0.50
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Placement repair aims 20% under the kit's 320 ps slew limit, because routed wires come out longer
# than the placement estimate (run 12: 74 pins over the limit at sign-off).
set place_slew_margin 20
set place_cap_margin 20

# GATES
set gate_fanout 32
set gate_span 40

# STITCH
set scan_chains 16
set register_chain 12
set scan_band 2.16
set sync_first_stage *sync.meta*
set lockup_cell DLLx1_ASAP7_75t_L
set enable_leaf_buffer BUFx4f_ASAP7_75t_R
set enable_leaf_fanout 24
set enable_leaf_span 40                    ;# um, half perimeter of the SE pins of one leaf
set enable_buffer BUFx12f_ASAP7_75t_R
set enable_fanout 8

# CORNERS
# Repair after the tree sees both corners, and may use SLVT cells where LVT cannot meet timing.
set corner_libs {slow SS fast FF}
set repair_vts {LVT RVT SLVT}
set repair_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set setup_margin 30
set hold_margin 10
set slew_margin 10
set cap_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CTS
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set far_branch 40000                       ;# DBU, 40 um

# FILL
# Rows of each Vt take fillers of that Vt.
set vt_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# DROUTE
# The router counts its iterations from 0 and stops early once no violation is left, so the stage
# runs until the router converges (at most 64 iterations). The thread count is fixed so that runs
# repeat exactly.
set droute_threads 14
set droute_iterations 63                   ;# -droute_end_iter, the last iteration the router may start
set droute_gcell_factor 2                  ;# 1.14 um gcells for the router, see coarsen_gcell_grid

# KIT UPDATE
set kit_dir $build/kit
set kit_eco_dir $build/kit_eco
set kit_final_dir $build/kit_final
set kit_threads 2

# ROUTING
set route_threads 8
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.1 M7 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
