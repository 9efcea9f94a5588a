# laypnr's tree builder spends skew on data paths unless it is bounded, which would spread the port
# registers of sample_clk and the result port beyond what sign-off allows.
lappend cts_options -max_skew 0.3
