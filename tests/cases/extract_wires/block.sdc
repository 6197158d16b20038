# Clock of the extraction case's small block (scripts/check_extract_wires.sh)
create_clock -name clk -period 5.0 [get_ports clk]
