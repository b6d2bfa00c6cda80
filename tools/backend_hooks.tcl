# ============================================================================
# backend_hooks.tcl
# Router's own options for clock trees and routing
# ============================================================================

# Tree skew bound and clock-pin slew aim. Without -max_skew the tree builder
# spends skew on timing.
proc build_clock_trees {max_skew sink_slew} {
    clock_tree_synthesis \
        -buf_list      $::CTS_BUFFERS \
        -root_buf      $::CTS_ROOT_BUFFER \
        -max_skew      $max_skew \
        -max_sink_slew $sink_slew \
        -apply_ndr     none
}

proc even_clock_trees {max_skew sink_slew} {
    repair_clock_tree -max_slew $sink_slew -max_skew $max_skew
}

# Ports under case analysis (test_mode) are buffered too
proc repair_limits {} {
    repair_design -case_ports
}

proc route_details {drc_report} {
    detailed_route \
        -output_drc         $drc_report \
        -droute_end_iter    64 \
        -verbose            1
}
