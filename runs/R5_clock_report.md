# Clock insertion delay and skew

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Latency is the late arrival of the rising edge at each sink, measured flat from the clock's top-level port.
Sinks are register clock pins and both clock pins of every macro. Skew is the latest less the earliest latency over all sinks of a clock.
Limits: insertion 595 ps, skew 100 ps on core_clk and 80 ps on each rx_clk. Times are in ps.

| clock | sinks | SS latest | SS earliest | SS skew | FF latest | FF earliest | FF skew |
|---|---|---|---|---|---|---|---|
| core_clk | 16604 | 525.5 | 441.8 | 83.7 | 342.2 | 276.6 | 65.6 |
| rx_clk_0 | 1002 | 256.2 | 239.5 | 16.7 | 143.5 | 133.7 | 9.8 |
| rx_clk_1 | 1002 | 255.5 | 245.2 | 10.3 | 145.7 | 136.3 | 9.4 |
| rx_clk_2 | 1002 | 254.9 | 245.8 | 9.2 | 142.4 | 136.2 | 6.3 |
| rx_clk_3 | 1002 | 246.4 | 234.8 | 11.6 | 138.5 | 130.2 | 8.3 |
| rx_clk_4 | 1002 | 256.2 | 239.5 | 16.7 | 143.5 | 133.7 | 9.8 |
| rx_clk_5 | 1002 | 255.5 | 245.2 | 10.3 | 145.7 | 136.3 | 9.4 |
| rx_clk_6 | 1002 | 254.9 | 245.8 | 9.2 | 142.4 | 136.2 | 6.3 |
| rx_clk_7 | 1002 | 246.4 | 234.8 | 11.6 | 138.5 | 130.2 | 8.3 |
| rx_clk_8 | 1002 | 256.2 | 239.5 | 16.7 | 143.5 | 133.7 | 9.8 |
| rx_clk_9 | 1002 | 255.5 | 245.2 | 10.3 | 145.7 | 136.3 | 9.4 |
| rx_clk_10 | 1002 | 254.9 | 245.8 | 9.2 | 142.4 | 136.2 | 6.3 |
| rx_clk_11 | 1002 | 246.4 | 234.8 | 11.6 | 138.5 | 130.2 | 8.3 |
| rx_clk_12 | 1002 | 256.2 | 239.5 | 16.7 | 143.5 | 133.7 | 9.8 |
| rx_clk_13 | 1002 | 255.5 | 245.2 | 10.3 | 145.7 | 136.3 | 9.4 |
| rx_clk_14 | 1002 | 254.9 | 245.8 | 9.2 | 142.4 | 136.2 | 6.3 |
| rx_clk_15 | 1002 | 246.4 | 234.8 | 11.6 | 138.5 | 130.2 | 8.3 |

core_clk by level:

| sinks in | count | SS latest | SS earliest | FF latest | FF earliest |
|---|---|---|---|---|---|
| macros | 24 | 498.5 | 441.8 | 316.9 | 276.6 |
| top | 3928 | 519.0 | 467.8 | 342.2 | 303.3 |
| u_quad_0 | 3163 | 520.9 | 471.4 | 319.9 | 292.2 |
| u_quad_1 | 3163 | 521.8 | 472.3 | 320.6 | 292.9 |
| u_quad_2 | 3163 | 525.5 | 476.0 | 323.1 | 295.5 |
| u_quad_3 | 3163 | 520.6 | 471.1 | 319.5 | 291.9 |

clock-report: PASS, 17 clocks, worst insertion 525.5 ps, skew 83.7 ps on core_clk and 16.7 ps on the rx clocks
