# laypnr's tree builder: a bound on skew, the slew at the registers, and the pin latencies of the flow
# built as skew. Copies of the clock gates (-clone_clock_gates) cut the insertion delay by a tenth, but
# eqcheck then found no proof of the netlist within its budget, so the gates stay single.
proc build_clock_tree {} {
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -max_skew $::clock_max_skew \
    -max_slew $::clock_max_slew -latency_as_skew
}
