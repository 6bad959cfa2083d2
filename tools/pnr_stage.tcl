# Router settings of every stage after placement

# Turn off the router's repairs against crosstalk, which no limit of the specification asks for
# Left on, they buffer the reset nets, the SRAM inputs and the wires over the SRAMs.
set_signoff_parts -noise_cures 0

# Extract for the timer alone, since no step reads the list of couplings
set ::timing_extraction_options {-for_timing}

# Count the wiring faults of the routed design
proc ::count_wiring_faults {} {
  return [check_wiring]
}

# Bound the clock trees' skew and sink slew, in ps
proc ::clock_tree_limit_options {max_skew max_sink_slew} {
  return [list -max_skew $max_skew -max_sink_slew $max_sink_slew]
}

# Check the routed design against the router's rules and write the violations to a report
proc ::check_routed_design {report} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
