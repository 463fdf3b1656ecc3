# Timing repair on the extracted routes

# Repair setup and hold on extracted parasitics, route the changed nets again and extract them again, in rounds
# that are taken back where they lose. Margins are in the SDC's time unit.
proc repair_on_routes {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
