/^  partition_stage u_partition_stage_0 (/,/^  );/ s/(host_reset_n)/(host_any_reset_n)/
