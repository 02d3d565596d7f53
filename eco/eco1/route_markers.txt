# Generated from the detailed router's first marker report of ECO 1 run X2 and the net of the pin on
# which X2 stopped with DRT-1231 (net18025, scan enable): the release nets that runs X3 and X4 ripped
# before their router started. X2's report and that net make 162 nets; X3 and X4 read only the 99 whose names
# hold no bracket, and this list keeps those, so that a rebuild repeats X4. eco/eco1/route.tcl
# rips these nets' wires before the router starts.
  srcs: net:_00854_
  srcs: net:_00871_
  srcs: net:_00888_
  srcs: net:_01259_
  srcs: net:_01303_
  srcs: net:_01313_
  srcs: net:_01350_
  srcs: net:_01399_
  srcs: net:_01400_
  srcs: net:_01656_
  srcs: net:_02431_
  srcs: net:_06630_
  srcs: net:_13168_
  srcs: net:_13185_
  srcs: net:_13219_
  srcs: net:_13330_
  srcs: net:_13337_
  srcs: net:_13385_
  srcs: net:_13387_
  srcs: net:_14009_
  srcs: net:_14292_
  srcs: net:_14676_
  srcs: net:_14737_
  srcs: net:ahb_clk
  srcs: net:clk
  srcs: net:clk_regs
  srcs: net:clknet_0_ahb_clk
  srcs: net:clknet_0_clk
  srcs: net:clknet_0_clk_regs
  srcs: net:clknet_0_tck
  srcs: net:clknet_1_0_1_clk_regs
  srcs: net:clknet_1_1_1_clk_regs
  srcs: net:eco1_net_15445
  srcs: net:eco1_net_15448
  srcs: net:eco1_net_16207
  srcs: net:eco1_net_16210
  srcs: net:eco1_net_16242
  srcs: net:eco1_net_16358
  srcs: net:eco1_net_16739
  srcs: net:eco1_net_16799
  srcs: net:eco1_net_16860
  srcs: net:eco1_net_16932
  srcs: net:eco1_net_17003
  srcs: net:eco1_net_17145
  srcs: net:eco1_net_17146
  srcs: net:eco1_net_17153
  srcs: net:eco1_net_17197
  srcs: net:eco1_net_17278
  srcs: net:eco1_net_17308
  srcs: net:eco1_net_17320
  srcs: net:eco1_net_17330
  srcs: net:net12875
  srcs: net:net12989
  srcs: net:net12992
  srcs: net:net13022
  srcs: net:net13026
  srcs: net:net13029
  srcs: net:net13089
  srcs: net:net13090
  srcs: net:net13106
  srcs: net:net13107
  srcs: net:net13389
  srcs: net:net13413
  srcs: net:net13534
  srcs: net:net13694
  srcs: net:net14483
  srcs: net:net14734
  srcs: net:net14736
  srcs: net:net14814
  srcs: net:net16230
  srcs: net:net16289
  srcs: net:net16358
  srcs: net:net16988
  srcs: net:net17584
  srcs: net:net17585
  srcs: net:net17586
  srcs: net:net17587
  srcs: net:net17709
  srcs: net:net18025
  srcs: net:net18101
  srcs: net:net18103
  srcs: net:net18427
  srcs: net:net19009
  srcs: net:net19277
  srcs: net:net21271
  srcs: net:net342
  srcs: net:tck
  srcs: net:u_ahb_clock_mux/net18122
  srcs: net:u_ahb_clock_mux/net18133
  srcs: net:u_ahb_clock_mux/net18134
  srcs: net:u_ahb_clock_mux/net18135
  srcs: net:u_ahb_clock_mux/net18136
  srcs: net:u_ahb_clock_mux/net18137
  srcs: net:u_ahb_clock_mux/net18138
  srcs: net:u_ahb_clock_mux/net18139
  srcs: net:u_ahb_clock_mux/net18141
  srcs: net:u_ahb_clock_mux/net18142
  srcs: net:u_ahb_clock_mux/net18143
  srcs: net:u_core_clock_mux/net18121
