# ============================================================================
# rc_trial.tcl
# Global-route endpoint slack of a finished layout under another wire table
# ============================================================================

# The 4_groute database is routed globally again, as the stage's last full
# route does, and estimated with RC_TRIAL_TABLE in place of the stage's
# table. The endpoint reports go to RC_TRIAL_OUT.

source [file join [file dirname [info script]] pnr_setup.tcl]

set report_dir [setting RC_TRIAL_OUT ""]
set table      [setting RC_TRIAL_TABLE ""]
if {$report_dir eq "" || ![file readable $table]} {
    error "rc_trial: RC_TRIAL_OUT and a readable RC_TRIAL_TABLE are needed"
}
file mkdir $report_dir

load_corners $out_dir/4_groute.odb
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $table
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_route
estimate_parasitics -global_routing
write_endpoint_slacks groute {func_slow} {func_fast shift_fast}
puts "rc_trial: global-route endpoints with $table written to $report_dir"
