# DESIGN
# make passes the folders and inputs, and runs of the scripts by hand take these defaults.
proc from_environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top sorella_llr
set build_dir [from_environment FLOW_DIR build/flow]
set netlist [from_environment FLOW_NETLIST build/synth/sorella_llr.v]
set func_sdc [from_environment FLOW_SDC constraints/func.sdc]
set config_header rtl/llr_config.vh
set threads [from_environment THREADS 8]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set site asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# Slow corner views in every threshold flavour, since repair may take any of them
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    set lib_dir $platform_dir/lib/NLDM
    lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The SRAM has a typical view only, which func.sdc derates.
lappend slow_libs $platform_dir/lib/NLDM/$macro_master.lib
# Fractional drives stay barred as in the platform, and repair adds no flop or clock gate of its own.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FLOORPLAN
# Cells after scan, taps and macros over the core area.
set utilization 0.62
# The floorplan check allows this much either way.
set utilization_tolerance 0.02
# Core height over width, and the specification's range for it.
set aspect_ratio 1.10
set aspect_limits {1.0 1.2}
set core_margin 2.16
# Core width and height in um, frozen with the RTL at commit 26c4913 (die 180.576 x 198.720 um). An
# empty list sizes the core from the netlist's area, the utilization and the aspect ratio.
set frozen_core {176.256 194.400}
set links_per_band 4
# Macro origins snap to the site width and M5 pitch in x, and to the row height and M4 pitch in y,
# so that the SRAM's M4 pins sit on tracks.
set macro_snap {0.432 2.16}
# Rows are cut this far from each SRAM on every side.
set macro_halo {1.08 1.08}
# Room on each SRAM's pin side for its replay registers, merge register and hold buffers.
set macro_channel 10.8
# Each link's replay registers and merge register, held in its SRAM's pin channel.
set channel_cells {*.u_replay_ram.*_q* *.u_merge.merge_*}
# Placement density ceiling in the pin channels, in percent, to keep room for hold buffers.
set channel_density 55
# The band's four SRAMs, with their channels, are centred on this fraction of the core width.
set macro_row_center 0.5
# Trace stages, found by instance name, with the edge they stand on.
set trace_stages {
    north {u_trace_pipe.*first_*}
    south {u_trace_pipe.*second_*}
}
set trace_region_density 0.45
# Registers within this many cells of a PHY pin stand along the west edge in the link's stripe.
# Fabric registers are left to the placer: held along the east edge, they drew the receive store's
# read mux there, and global route overflowed that edge by over 2,600 tracks.
set port_register_edges {phy west}
set port_register_depth 2
set port_region_density 0.45

# PINS
# Pins of release 1.1, which later releases keep so that the block drops into the chip in place.
set pin_table [from_environment FLOW_PIN_TABLE flow/pins.tsv]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Each trace bit enters and leaves at the same x, centred on this fraction of the die width.
set trace_pin_layer M5
set trace_pin_pitch 0.096
set trace_pin_center 0.5
set clock_pin_layer M4
set pin_corner_avoidance 4.0

# POWER
set rail_width 0.018
set rail_pitch 0.54
# Each strap set: width, spacing between the VDD and VSS strap of a pair, pitch of the
# pair, and offset of the first strap's centre from the core's edge. The derivation is in the
# specification, section Power grid, and the drop split that led to it in run r10.
# M5 every 2.7 um: no cell rail runs more than 1.35 um to a via stack, which the rows beside each
# SRAM's halo, where a rail ends, need (r10: 8 mV on 4 um of dead-end rail at 5.4 um).
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
# M8 every 10.8 um, the pairs centred in the core's 18 periods, so that no row is more than 5.4 um
# from M8 (r04 left the north trace strip 14 um from it).
set strap_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 3.8 starts_with POWER}
# M9 every 10.8 um, VSS first at 2.76 um and VDD at 5.96 um from the die's edge plus 10.8 um steps,
# so that each 16 um bump of the chip's lattice lands on two straps of its own net.
set strap_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 0.6 starts_with GROUND}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
# The SRAM grid reaches half way into the row halo, so the rails at the halo's edge still meet core straps.
set macro_grid_halo 0.54
# Cut pitches that keep pdngen's via arrays inside the deck's V6, V7 and V8 spacing.
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Reset synchronizers pass the reset pin through in test mode and keep plain flops.
set scan_exclude {*u_reset_sync_*}
set sync_first_stage {*.first_q$*}
set scan_masters {SDFH*}
# Repair may put these on chain nets.
set repeater_masters {BUF* HB* INV* CKINV*}
set scan_enable_port scan_en
set scan_max_flops 1200
# Chains by clock domain, on consecutive scan_in and scan_out bits from 0.
set scan_domains {clk_link {2 * LINKS + 1} clk_ahb 1}
# Once the tree is built each chain is ordered leaf by leaf. The next leaf is chosen among this many in
# location order, at this cost in um for each ps by which it is clocked later than the tolerance.
set scan_leaf_window 3
set scan_leaf_tolerance 2.0
set scan_late_cost 2.0
# Flops of one leaf further apart than this in the location order are ordered as separate groups.
set scan_group_gap 32

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set place_density 0.68
# Ports that func.sdc holds by case analysis, with their values.
set held_ports {scan_en 0 test_mode 0}
set setup_margin 0

# REPORTS
set report_paths 20

# CORNERS
# Hold is repaired at the fast corner alongside the slow one. The SRAM's typical view serves both.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    set lib_dir $platform_dir/lib/NLDM
    lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
lappend fast_libs $platform_dir/lib/NLDM/$macro_master.lib
# The typical corner serves only the hand-off views.
set typical_libs {}
foreach lib $slow_libs {
    lappend typical_libs [string map {_SS_ _TT_} $lib]
}
set extraction_rules $platform_dir/rcx_patterns.rules
# Layer resistance in kohm per um and capacitance in fF per um for estimates, in place of the
# platform's. Its resistances stand 5% (M5) to 48% (M2) above what extraction gives for the drawn
# wires, so estimates on global routes saw long wires slower than routed and passed hold paths that
# failed after extraction. The resistances are least squares fits of each net's extracted resistance
# to its drawn length on each layer, over the 98,000 nets of run r24's detailed route (run r26). The
# capacitances are the platform's, since the estimate's total over all signal nets came within 0.1%
# of the extraction's.
set layer_rc {
    M2 {0.03128 0.184542}
    M3 {0.03255 0.153955}
    M4 {0.01727 0.189434}
    M5 {0.01835 0.171593}
    M6 {0.01084 0.176146}
    M7 {0.01140 0.147030}
}
set shift_sdc constraints/shift.sdc

# CLOCK TREE
# A run may take another schedule, such as one with a row disabled.
set skew_schedule [from_environment FLOW_SKEW_SCHEDULE flow/skew_schedule.tsv]
# The platform prices clock wires at 51 ohm/um, while the tree's trunks run on M5 at 19.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cell_swaps {AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
# Root clock muxes, each moved to the centre of its registers before the tree is built.
set root_muxes {clk_link u_clock_mux_link.u_mux clk_ahb u_clock_mux_ahb.u_mux}
# Each early tap is a buffer fed from a tree net within reach, whose delay is first taken as given.
# Tuning rounds then measure every master of the list in place and feed each tap anew, until it stands
# within tap_aim of its tolerance at SS and FF. A micron of new wire to a feeding net counts as
# tap_wire_cost ps. The masters differ in threshold, drive and corner ratio, so a tap's delay moves in
# steps of a few ps, and its SS and FF delays in different proportions.
set tap_buffer BUFx4f_ASAP7_75t_SL
set tap_masters {}
foreach vt {R L SL} {
    foreach cell {BUFx2 BUFx3 BUFx4f BUFx6f HB1xp67 HB2xp67} {
        lappend tap_masters ${cell}_ASAP7_75t_$vt
    }
}
set tap_delay 20.0
set tap_reach 30.0
set tap_wire_cost 0.3
# A micron of wire to a feeding net also slows the registers below it, so it counts again as this many
# ps in the choice. A -65 ps tap hangs on a level-4 net, and the taps' load there slowed the registers
# under one such net by 10.3 ps at SS after the tree stage, which took the skew from 30.9 to 41.2 ps.
set tap_load_cost 0.3
# Tuning measures a unit at this many of its sinks, spread over it, and so does the tree stage for
# each schedule line of port registers.
set tap_samples 8
set tap_rounds 4
set tap_aim 0.5
set hold_margin 5
set cts_setup_margin 15
# Trees built again at most this often until the mean of every port register group stands within tap_aim
# of this tolerance at SS, and each register within its group's tolerance.
set cts_latency_rounds 3
set cts_latency_tolerance 10.0
# Input ports get a slow buffer, which pays part of the hold that their zero minimum delay asks for.
set input_port_buffer BUFx2_ASAP7_75t_R
# Design repair keeps this share of the slew and capacitance limits, in percent, for the difference
# between the flow's extraction and sign-off's.
set slew_margin 10
set cap_margin 10
# Hold repair names its buffers so.
set hold_buffer_pattern hold*

# GLOBAL ROUTE
# Share of each signal layer's tracks that the global router leaves to detailed routing.
set groute_adjustment 0.20
# Setup repair on global routes aims at this margin, ahead of what detailed routing takes.
set groute_setup_margin 15

# DETAILED ROUTE
# Signal wires run on M2 to M7, and M8 and M9 carry only the supply mesh. The router reaches M1 pins
# through vias only: its short M1 jogs between two access points of one pin broke the kit's rule that a
# V0 is exactly as wide as the M1 across it, twice in run r25.
set route_bottom_layer M2
set route_top_layer M7

# FINISH
# Plain fillers only, since decap cells added after routing can break spacing to the wires. Each
# threshold flavour needs its own, to match its neighbours' implant.
set filler_masters {}
foreach vt {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
# Routed timing is repaired only where it misses these margins, in one round of incremental routing.
# A hold margin just under 0 repairs only the ends that fail. With 2 ps the repair lifted every end
# below about 7 ps and added 1,610 buffers to run r29's layout; just under 0 it met hold on the same
# database with one buffer and two resized cells, leaving +2.6 ps at FF (run r32), and the flow's
# extraction reads hold within 0.2 ps of sign-off's (runs r24 and r25).
# Setup is repaired where it misses this margin, in ps: the largest difference seen between the flow's
# and sign-off's reading of the worst port path (2.6 ps, run r33), plus 1 ps. The 1.40 GHz grade asks
# for setup at 0 or better and sets no slack goal of its own (release 1.2's margin of 23 ps served its
# goal of +24.6 ps at SS).
set eco_setup_margin 3.6
set eco_hold_margin -0.001
# Early taps further than this from their offset on extracted wires are fed anew.
set eco_tap_tolerance 15.0
# Rounds of routing again the nets of markers that the ECO's route leaves.
set eco_marker_rounds 3

# POWER RECOVERY
# On the routed layout, LVT and SLVT cells outside the clock network go to RVT, or from SLVT to LVT, one
# at a time where every path through them keeps at least this much setup slack, in ps: the routed
# stage's margin (3.6 ps) plus the 1.4 ps that release 1.2's floor kept over its goal, since sign-off
# read port paths up to 0.8 ps under the flow (run r35) and a swap moves its neighbours' slews. Release
# 1.2 kept 26 ps here for its goal of +24.6 ps.
set recover_setup_floor 5.0
# After the cells are taken one at a time, each scene keeps this much setup slack, in ps, or what it had
# if less: the path floor in every scene, since the grade's goal is setup at 0 or better everywhere.
set recover_scene_floors {func_SS 5.0 func_FF 5.0 shift_SS 5.0 shift_FF 5.0}
# Hold floors, in ps: 1 ps in every scene, for the grade's goal of hold at 0 or better, since the flow's
# extraction reads hold within 0.2 ps of sign-off's (runs r24 and r25). A register's swap moves the clock
# of the registers beside it on its clock net.
set recover_hold_floors {func_SS 1.0 func_FF 1.0 shift_SS 1.0 shift_FF 1.0}
# Passes of the final check, which takes changed cells back from paths under the floor.
set recover_passes 10
# A scene meets its floor within this many ps. Swaps two nets away from a path still move it through its
# slews, and swapped registers move the clock arrivals of the registers on the same branches of the tree:
# the worst port path in func at SS lost 0.12 ps with no changed cell on it, on its nets or driving its
# cells (run r37), beyond what the check takes back.
set recover_tolerance 0.3
# Registers on clock nets within this many ps of the mean arrival at SS and FF keep their flavour, since
# the port budgets count from one of them.
set recover_reference_band 2.0

# VIEWS
# Each corner's timing model comes from a session of its own.
set view_corners {SS slow_libs TT typical_libs FF fast_libs}
# The one-instance top's port slacks on the LEF and Liberty views stay within this many ps of the flat
# routed netlist's, at SS and at FF. Run r04's views met it with 11.2 ps at most, on fab_tx_valid[0] setup
# at SS, whose worst path runs through a full adder's CON to SN arc, which the model leaves out. The
# other ports stayed within 3.8 ps.
set readback_tolerance 12.0
# The resets' bound ignores the clock latency, which a timing model folds into its recovery arcs, so
# the top reads their slack larger by the synchronizers' clock latency (258 ps for rst_link_n at SS).
# Their figures are printed but not compared.
set readback_exempt {rst_link_n rst_ahb_n}
