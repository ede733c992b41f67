source flow/common/platform.tcl
source flow/common/cut_resistance.tcl
set_thread_count 8
read_db build/sca_top_eco/names/sca_top.odb

# HAND-OFF
write_db build/sca_top_eco/final/sca_top.odb
write_def build/sca_top_eco/final/sca_top.def
write_verilog build/sca_top_eco/final/sca_top.v
write_verilog -include_pwr_gnd build/sca_top_eco/final/sca_top_pg.v

# PARASITICS
set_platform_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sca_top_eco/final/sca_top.spef
