# TWO-CYCLE SRAM READ
set fifo_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set read_clock_pins [get_pins -of_objects $fifo_srams -filter "name == B_CLK"]
set read_data_pins [get_pins -of_objects $fifo_srams -filter "name =~ B_DOUT*"]
set capture_pins [get_fanout -from $read_data_pins -endpoints_only]

# B_CLK to B_DOUT of the 512-word SRAM takes 6.45 to 6.86 ns at the slow corner, longer than the cycle of band A.
# In both bands each track's read side loads its capture register on the second edge after the read edge and starts
# no read on the edge after one, which the assertion two_cycle_read in elastic_fifo_read holds it to, so the paths
# from B_CLK through B_DOUT to the capture registers have two cycles for setup.
set_multicycle_path 2 -setup -from $read_clock_pins -through $read_data_pins -to $capture_pins
# Their hold check stays on the read edge, since the next read can start on the capture edge at the earliest.
set_multicycle_path 1 -hold -from $read_clock_pins -through $read_data_pins -to $capture_pins
