# Gardiner-RSF trial global route of the placed design

source flow/settings.tcl
read_stage place
set report_dir $build_dir/groute
file mkdir $report_dir

# Route globally on the signal layers, leaving a quarter of the tracks free on the pin layers and less above
# M5 to M7 hold no cell pins and few vias, so the detailed router fills their tracks more fully than those of M2 to M4.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Report the overflow and the timing on global-route parasitics
estimate_parasitics -global_routing
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "groute: setup WNS %.1f ps, TNS %.1f ps at SS on global-route parasitics" $wns $tns]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/setup_paths.rpt
write_guides $report_dir/$design.guide
