# Clock insertion delay and skew

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Latency is the late arrival of the rising edge at each sink, measured flat from the clock's top-level port.
Sinks are register clock pins and both clock pins of every macro. Skew is the latest less the earliest latency over all sinks of a clock.
Limits: insertion 595 ps, skew 100 ps on core_clk and 80 ps on each rx_clk. Times are in ps.

| clock | sinks | SS latest | SS earliest | SS skew | FF latest | FF earliest | FF skew |
|---|---|---|---|---|---|---|---|
| core_clk | 16684 | 519.3 | 433.3 | 86.1 | 342.3 | 274.9 | 67.4 |
| rx_clk_0 | 1006 | 257.8 | 245.5 | 12.3 | 144.3 | 135.7 | 8.5 |
| rx_clk_1 | 1006 | 255.7 | 246.1 | 9.6 | 145.6 | 135.8 | 9.8 |
| rx_clk_2 | 1006 | 256.9 | 247.4 | 9.5 | 144.2 | 137.4 | 6.9 |
| rx_clk_3 | 1006 | 249.7 | 239.0 | 10.7 | 140.8 | 131.5 | 9.3 |
| rx_clk_4 | 1006 | 257.8 | 245.5 | 12.3 | 144.3 | 135.7 | 8.5 |
| rx_clk_5 | 1006 | 255.7 | 246.0 | 9.6 | 145.6 | 135.8 | 9.8 |
| rx_clk_6 | 1006 | 256.9 | 247.4 | 9.5 | 144.2 | 137.4 | 6.9 |
| rx_clk_7 | 1006 | 249.7 | 239.0 | 10.7 | 140.8 | 131.5 | 9.3 |
| rx_clk_8 | 1006 | 257.8 | 245.5 | 12.3 | 144.3 | 135.7 | 8.5 |
| rx_clk_9 | 1006 | 256.0 | 246.4 | 9.6 | 145.8 | 136.0 | 9.8 |
| rx_clk_10 | 1006 | 257.2 | 247.7 | 9.5 | 144.5 | 137.7 | 6.9 |
| rx_clk_11 | 1006 | 249.9 | 239.2 | 10.7 | 141.0 | 131.8 | 9.3 |
| rx_clk_12 | 1006 | 258.1 | 245.8 | 12.3 | 144.5 | 136.0 | 8.5 |
| rx_clk_13 | 1006 | 256.2 | 246.5 | 9.6 | 145.9 | 136.1 | 9.8 |
| rx_clk_14 | 1006 | 256.9 | 247.4 | 9.5 | 144.2 | 137.4 | 6.9 |
| rx_clk_15 | 1006 | 249.7 | 239.1 | 10.7 | 140.8 | 131.5 | 9.3 |

core_clk by level:

| sinks in | count | SS latest | SS earliest | FF latest | FF earliest |
|---|---|---|---|---|---|
| macros | 24 | 489.7 | 433.3 | 324.1 | 274.9 |
| top | 3928 | 519.3 | 456.7 | 342.3 | 297.7 |
| u_quad_0 | 3183 | 506.3 | 460.8 | 312.0 | 288.0 |
| u_quad_1 | 3183 | 510.4 | 464.9 | 314.7 | 290.7 |
| u_quad_2 | 3183 | 510.7 | 465.2 | 315.0 | 290.9 |
| u_quad_3 | 3183 | 505.5 | 460.1 | 310.8 | 286.7 |

clock-report: PASS, 17 clocks, worst insertion 519.3 ps, skew 86.1 ps on core_clk and 12.3 ps on the rx clocks
