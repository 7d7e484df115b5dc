# On-chip variation, drivers and loads

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Every cell and both SRAMs have slow, typical and fast views. A cell or macro with only
# a typical view would take 10% early and late on its own lib cell (set_timing_derate
# -cell_delay on [get_lib_cells */NAME]).

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
