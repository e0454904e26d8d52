# Clock insertion delay and skew

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Latency is the late arrival of the rising edge at each sink, measured flat from the clock's top-level port.
Sinks are register clock pins and both clock pins of every macro. Skew is the latest less the earliest latency over all sinks of a clock.
Limits: insertion 595 ps, skew 100 ps on core_clk and 80 ps on each rx_clk. Times are in ps.

| clock | sinks | SS latest | SS earliest | SS skew | FF latest | FF earliest | FF skew |
|---|---|---|---|---|---|---|---|
| core_clk | 16604 | 510.6 | 431.2 | 79.4 | 333.4 | 277.1 | 56.3 |
| rx_clk_0 | 1002 | 256.4 | 239.7 | 16.7 | 143.6 | 133.9 | 9.8 |
| rx_clk_1 | 1002 | 255.6 | 245.3 | 10.3 | 145.9 | 136.5 | 9.4 |
| rx_clk_2 | 1002 | 255.1 | 245.9 | 9.2 | 142.6 | 136.3 | 6.3 |
| rx_clk_3 | 1002 | 246.6 | 235.0 | 11.6 | 138.7 | 130.4 | 8.3 |
| rx_clk_4 | 1002 | 256.4 | 239.7 | 16.7 | 143.6 | 133.9 | 9.8 |
| rx_clk_5 | 1002 | 255.6 | 245.3 | 10.3 | 145.9 | 136.5 | 9.4 |
| rx_clk_6 | 1002 | 255.1 | 245.9 | 9.2 | 142.6 | 136.3 | 6.3 |
| rx_clk_7 | 1002 | 246.6 | 235.0 | 11.6 | 138.7 | 130.4 | 8.3 |
| rx_clk_8 | 1002 | 256.4 | 239.7 | 16.7 | 143.6 | 133.9 | 9.8 |
| rx_clk_9 | 1002 | 255.9 | 245.6 | 10.3 | 146.1 | 136.7 | 9.4 |
| rx_clk_10 | 1002 | 255.4 | 246.3 | 9.2 | 142.9 | 136.6 | 6.3 |
| rx_clk_11 | 1002 | 246.8 | 235.1 | 11.6 | 138.9 | 130.6 | 8.3 |
| rx_clk_12 | 1002 | 256.6 | 239.9 | 16.7 | 143.9 | 134.1 | 9.8 |
| rx_clk_13 | 1002 | 256.1 | 245.8 | 10.3 | 146.2 | 136.8 | 9.4 |
| rx_clk_14 | 1002 | 255.1 | 246.0 | 9.2 | 142.6 | 136.3 | 6.3 |
| rx_clk_15 | 1002 | 246.6 | 235.0 | 11.6 | 138.7 | 130.4 | 8.3 |

core_clk by level:

| sinks in | count | SS latest | SS earliest | FF latest | FF earliest |
|---|---|---|---|---|---|
| macros | 24 | 510.6 | 431.2 | 325.5 | 280.9 |
| top | 3928 | 508.5 | 458.1 | 333.4 | 294.7 |
| u_quad_0 | 3163 | 506.8 | 457.3 | 312.0 | 284.3 |
| u_quad_1 | 3163 | 506.8 | 457.3 | 311.9 | 284.2 |
| u_quad_2 | 3163 | 501.7 | 452.2 | 307.2 | 279.5 |
| u_quad_3 | 3163 | 498.0 | 448.5 | 304.8 | 277.1 |

clock-report: PASS, 17 clocks, worst insertion 510.6 ps, skew 79.4 ps on core_clk and 16.7 ps on the rx clocks
