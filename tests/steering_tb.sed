s/^module write_formatter_tb;$/module steering_tb;/
s/^  import wf_bench::\*;$/&\n  import steering_bench::*;/
s/^  formatter_bench bench;$/  extra_bench bench;/
s/^  string test_name = "workload";$/  string test_name = "steer_after_high";/
s/^    bench\.run();$/    bench.run_case();/
