`verilator_config
// The kit's cell models are used as they are
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
