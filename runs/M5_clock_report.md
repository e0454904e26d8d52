# Clock insertion delay and skew

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Latency is the late arrival of the rising edge at each sink, measured flat from the clock's top-level port.
Sinks are register clock pins and both clock pins of every macro. Skew is the latest less the earliest latency over all sinks of a clock.
Limits: insertion 595 ps, skew 100 ps on core_clk and 80 ps on each rx_clk. Times are in ps.

| clock | sinks | SS latest | SS earliest | SS skew | FF latest | FF earliest | FF skew |
|---|---|---|---|---|---|---|---|
| core_clk | 16684 | 543.9 | 450.1 | 93.8 | 368.4 | 278.5 | 89.9 |
| rx_clk_0 | 1002 | 257.0 | 241.6 | 15.5 | 143.3 | 134.4 | 8.8 |
| rx_clk_1 | 1002 | 261.0 | 245.7 | 15.3 | 145.1 | 135.8 | 9.4 |
| rx_clk_2 | 1002 | 253.9 | 245.2 | 8.7 | 143.7 | 135.7 | 7.9 |
| rx_clk_3 | 1002 | 249.2 | 235.4 | 13.8 | 141.4 | 130.1 | 11.3 |
| rx_clk_4 | 1002 | 257.0 | 241.5 | 15.5 | 143.3 | 134.4 | 8.8 |
| rx_clk_5 | 1002 | 261.0 | 245.7 | 15.3 | 145.1 | 135.8 | 9.4 |
| rx_clk_6 | 1002 | 253.9 | 245.2 | 8.7 | 143.7 | 135.7 | 7.9 |
| rx_clk_7 | 1002 | 249.3 | 235.4 | 13.8 | 141.4 | 130.1 | 11.3 |
| rx_clk_8 | 1002 | 257.0 | 241.5 | 15.5 | 143.3 | 134.4 | 8.8 |
| rx_clk_9 | 1002 | 261.3 | 246.0 | 15.3 | 145.4 | 136.0 | 9.4 |
| rx_clk_10 | 1002 | 254.2 | 245.5 | 8.7 | 144.0 | 136.0 | 7.9 |
| rx_clk_11 | 1002 | 249.4 | 235.6 | 13.8 | 141.7 | 130.4 | 11.3 |
| rx_clk_12 | 1002 | 257.2 | 241.8 | 15.5 | 143.5 | 134.7 | 8.8 |
| rx_clk_13 | 1002 | 261.5 | 246.1 | 15.3 | 145.4 | 136.1 | 9.4 |
| rx_clk_14 | 1002 | 253.9 | 245.2 | 8.7 | 143.7 | 135.7 | 7.9 |
| rx_clk_15 | 1002 | 249.3 | 235.4 | 13.8 | 141.5 | 130.1 | 11.3 |

core_clk by level:

| sinks in | count | SS latest | SS earliest | FF latest | FF earliest |
|---|---|---|---|---|---|
| macros | 24 | 509.3 | 462.7 | 336.8 | 293.5 |
| top | 3928 | 543.9 | 497.6 | 368.4 | 324.8 |
| u_quad_0 | 3183 | 508.4 | 452.0 | 315.9 | 280.4 |
| u_quad_1 | 3183 | 511.4 | 455.0 | 317.9 | 282.4 |
| u_quad_2 | 3183 | 508.0 | 451.6 | 315.2 | 279.7 |
| u_quad_3 | 3183 | 506.5 | 450.1 | 313.9 | 278.5 |

clock-report: PASS, 17 clocks, worst insertion 543.9 ps, skew 93.8 ps on core_clk and 15.5 ps on the rx clocks
