# Layout settings by stage, and the reading of the kit and of a saved stage

set stage_start [clock milliseconds]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L SL R} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x28}
set site_name asap7sc7p5t

# Liberty of a corner. Until the clock tree is built only the slow corner is
# read. Of the RVT library only the sequential cells are read, for the clock
# gate cell. The SRAMs have one typical view, which serves every corner.
set corner_process {slow SS typical TT fast FF}

proc corner_libraries {corner} {
    global platform_dir macro_masters corner_process
    set process [dict get $corner_process $corner]
    set libraries {}
    foreach vt {LVT SLVT} {
        lappend libraries \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
    foreach master $macro_masters {
        lappend libraries $platform_dir/lib/NLDM/$master.lib
    }
    return $libraries
}

# Cells that repair may not add. Plain flops have no scan twin in place and
# RVT is kept to the clock gates that synthesis chose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQN* DFFHQx4* ICG* DFFL* DHL* DLL*}

# Footprint
# Outline, SRAM columns, placement density, hold margin and pin places
# differ between footprints and come from the file that make selects.
source $::env(FLOW_FOOTPRINT)

# Floorplan
set top_module lander_pucch
set core_rows 449
set die_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set state_sram_gap 3.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros step up by the least common multiple of the row height and the M4
# pitch, so that their pins stay on tracks and their edges on rows.
set macro_step_y 2.16

# Spare cells
# A group is what a metal-only change of about 20 gates can draw on nearby.
# The kit has no 2:1 mux, so a select takes an AOI22 and an inverter.
set spare_group {
    flop  SDFHx1_ASAP7_75t_L  2
    nand2 NAND2x1_ASAP7_75t_L 4
    nor2  NOR2x1_ASAP7_75t_L  4
    inv   INVx1_ASAP7_75t_L   2
    aoi22 AOI22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    buf   BUFx2_ASAP7_75t_L   2
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
}
set spare_pitch 25.0
set spare_reach 20.0

# Spare cells are kept from repair. The flops are let go only where the
# stitching wires their chain and the tree builder takes them as sinks,
# since both refuse a kept cell.
proc keep_spare_flops {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr count
        }
    }
    return $count
}

# Revision byte
# Each bit of the revision has a TIEHI and a TIELO side by side, and a metal
# change moves the bit's net from one to the other.
proc revision_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^register_file\.revision\.tie\[(\d+)\]\.(high|low)$} $name -> bit value]} {
            dict set ties $bit $value $inst
        }
    }
    if {[dict size $ties] != 8} {
        error "[dict size $ties] revision bits found, expected 8"
    }
    return $ties
}

proc tie_output {inst} {
    return [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
}

proc tie_in_use {inst} {
    set net [[tie_output $inst] getNet]
    return [expr {$net != "NULL" && [llength [$net getITerms]] > 1}]
}

# Moves a revision bit to the tie cell of the given value, and returns its net
proc set_revision_bit {bit value} {
    set pair [dict get [revision_ties] $bit]
    set to [dict get $pair [expr {$value ? "high" : "low"}]]
    set from [dict get $pair [expr {$value ? "low" : "high"}]]
    if {![tie_in_use $from] || [tie_in_use $to]} {
        error "revision bit $bit is not driven by its [expr {$value ? "TIELO" : "TIEHI"}]"
    }
    # The two cells swap nets, so that the open one keeps a net of its own,
    # as in the base
    set net [[tie_output $from] getNet]
    set open_net [[tie_output $to] getNet]
    set kept [list [$from isDoNotTouch] [$to isDoNotTouch]]
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    [tie_output $from] disconnect
    [tie_output $to] disconnect
    [tie_output $to] connect $net
    if {$open_net != "NULL"} {
        [tie_output $from] connect $open_net
    }
    $from setDoNotTouch [lindex $kept 0]
    $to setDoNotTouch [lindex $kept 1]
    return $net
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set ring_pin_span 30.0
set south_pin_margin 10.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set supply_pin_layer M8
set grid_halo 1.0

# Routing
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set routing_adjustment 0.25

# Scan
set core_chains 16
set ring_chain_index 16
set scan_in_prefix scan_in
set scan_out_prefix scan_out
set scan_enable_port scan_en
set scan_output_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 20
set synchronizer_first_stages {*sync.first_stage* *reset.first_stage*}

# Placement
set setup_margin 0

# Room beside the loop's prop registers
# The change order puts its clamp between loop_prop_q and loop_prop_next_q
# on the frozen placement, so every legalization of the base keeps free
# sites on both sides of each of their flops. The 56 flops keep 1,344 sites
# (19.6 um2), more than the clamp's 182 logic cells take (16.6 um2).
set prop_registers {lane_detector.lane.loop_prop_q* lane_detector.lane.loop_prop_next_q*}
set prop_room_sites 12

proc keep_prop_room {} {
    global prop_registers prop_room_sites
    set_placement_padding -instances [get_cells $prop_registers] -left $prop_room_sites -right $prop_room_sites
}

# Clock tree
# Clock wires are estimated on M5, where the tree's upper levels run, in
# place of the platform's average layer.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_sink_slew 60
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_levels 4
set ring_delay_buffer BUFx4_ASAP7_75t_L
set ring_latency_tolerance 10

# Repair after the tree and after global routing (ps)
set repair_setup_margin 20
set repair_hold_margin 8
set routed_setup_margin 10

# Routing and fill
# Rows hold cells of all three flavours, and each needs fillers of its own.
set filler_masters {}
foreach flavour {L SL R} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Picture
set picture_width 1200

proc read_kit_views {} {
    global tech_lef cell_lefs platform_dir macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

proc read_kit_libraries {{corners slow}} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] == 1} {
        foreach library [corner_libraries $corners] {
            read_liberty $library
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
}

# A constraint that matches nothing stops the flow
proc read_constraints {{mode func}} {
    set file [dict get {func FLOW_SDC shift FLOW_SHIFT_SDC} $mode]
    set file $::env($file)
    sta::redirect_string_begin
    read_sdc $file
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$file does not read cleanly"
    }
}

# Scan shift as a second mode, with a scene for each corner
proc add_shift_mode {corners} {
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    }
    read_constraints shift
    set_mode func
}

# An untimed endpoint stops the flow. Endpoints that only a set_max_delay
# bounds are listed as unconstrained by check_setup, so each one listed is
# looked up for a slack first.
proc check_endpoints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set listed [sta::redirect_string_end]
    set untimed {}
    foreach line [split $listed \n] {
        set name [string trim $line]
        if {$name == "" || [string match Warning:* $name]} {
            continue
        }
        set slack INF
        if {[string first / $name] >= 0} {
            catch {set slack [get_property [get_pins $name] slack_max]}
        }
        if {![string is double -strict $slack] || $slack > 1e20} {
            lappend untimed $name
        }
    }
    if {[llength $untimed] > 0} {
        error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
    }
}

# With the shift mode, the corners' scenes become those of func mode
proc open_stage {database {corners slow} {modes func}} {
    global dont_use_cells platform_dir
    set_thread_count $::env(FLOW_THREADS)
    read_kit_libraries $corners
    read_db $database
    if {"shift" in $modes} {
        set_mode func
    }
    read_constraints
    if {"shift" in $modes} {
        add_shift_mode $corners
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global stage_start
    write_db $::env(FLOW_RESULTS)/$name.odb
    set peak 0
    set status [open /proc/self/status]
    foreach line [split [read $status] \n] {
        regexp {^VmHWM:\s+(\d+)} $line -> peak
    }
    close $status
    puts [format "Stage %s: %.1f s, peak %.0f MB" $name \
        [expr {([clock milliseconds] - $stage_start) / 1000.0}] [expr {$peak / 1024.0}]]
}
