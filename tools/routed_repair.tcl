# setup and hold repair on the extracted routes, sourced by the route stage with its fill taken out;
# the layout tool extracts, repairs, routes again and keeps a round only where it gains
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
