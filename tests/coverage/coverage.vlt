`verilator_config
// line coverage of the design only
coverage_off -file "*/tb/*"
