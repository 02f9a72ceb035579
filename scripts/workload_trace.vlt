`verilator_config
// The cell and SRAM models stay out of the trace of a netlist, which then holds the netlist's
// own nets. A rule on the testbench's file would hide the design below it too.
tracing_off -file "*workload_cells.sv"
tracing_off -file "*RM_IHPSG13_*"
