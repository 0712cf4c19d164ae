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

# Only the setup corner is read until the clock tree is built. Of the RVT
# library only the sequential cells are read, for the clock gate cell.
set slow_libraries {}
foreach vt {LVT SLVT} {
    lappend slow_libraries \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach master $macro_masters {
    lappend slow_libraries $platform_dir/lib/NLDM/$master.lib
}

# Cells that repair may not add. Plain flops have no scan twin in place and
# RVT is kept to the clock gates that synthesis chose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQN* DFFHQx4* ICG* DFFL* DHL* DLL*}

# Floorplan
set top_module lander_pucch
set start_utilization 0.53
set aspect_ratio 0.5
set die_margin 2.16
set row_height 0.27
set site_width 0.054
set buffer_column_x 35.0
set pin_channel 10.0
set macro_halo 2.0
set state_sram_gap 3.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros step up by the least common multiple of the row height and the M4
# pitch, so that their pins stay on tracks and their edges on rows.
set macro_step_y 2.16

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
set place_density 0.62
set setup_margin 0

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

proc read_kit_libraries {} {
    global slow_libraries platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach library $slow_libraries {
        read_liberty $library
    }
}

# A constraint that matches nothing stops the flow
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(FLOW_SDC)
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$::env(FLOW_SDC) does not read cleanly"
    }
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

proc open_stage {database} {
    global dont_use_cells platform_dir
    set_thread_count $::env(FLOW_THREADS)
    read_kit_libraries
    read_db $database
    read_constraints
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
