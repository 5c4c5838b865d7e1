# Repair setup and hold on the extracted wires, routing and extracting again,
# and undo the rounds that lose
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rules]
