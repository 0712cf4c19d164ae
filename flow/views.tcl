source [file join [file dirname [info script]] settings.tcl]

# Hand-off views, one corner a session, so that each timing view holds its
# own corner's delays alone
set view $::env(FLOW_VIEW)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)

set ::clock_tree_built 1
open_stage $::env(FLOW_RESULTS)/final.odb $corner
read_spef $::env(FLOW_RESULTS)/final.spef

switch $view {
    liberty {
        write_timing_model -library_name ${top_module}_$corner $views/${top_module}_$corner.lib
    }
    lef {
        # Each used layer is blocked over the whole die, so that the abstract
        # stays the same when a change order reroutes a few nets
        write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
    }
    default {
        write_sdc $views/${top_module}_$view.sdc
    }
}
