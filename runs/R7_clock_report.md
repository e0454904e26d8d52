# Clock insertion delay and skew

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Latency is the late arrival of the rising edge at each sink, measured flat from the clock's top-level port.
Sinks are register clock pins and both clock pins of every macro. Skew is the latest less the earliest latency over all sinks of a clock.
Limits: insertion 595 ps, skew 100 ps on core_clk and 80 ps on each rx_clk. Times are in ps.

| clock | sinks | SS latest | SS earliest | SS skew | FF latest | FF earliest | FF skew |
|---|---|---|---|---|---|---|---|
| core_clk | 16604 | 554.0 | 402.4 | 151.7 | 401.3 | 259.7 | 141.7 |
| rx_clk_0 | 1002 | 256.3 | 239.6 | 16.7 | 143.6 | 133.8 | 9.8 |
| rx_clk_1 | 1002 | 255.5 | 245.2 | 10.3 | 145.8 | 136.4 | 9.4 |
| rx_clk_2 | 1002 | 254.9 | 245.8 | 9.2 | 142.5 | 136.3 | 6.3 |
| rx_clk_3 | 1002 | 246.5 | 234.8 | 11.6 | 138.6 | 130.3 | 8.3 |
| rx_clk_4 | 1002 | 256.2 | 239.5 | 16.7 | 143.6 | 133.8 | 9.8 |
| rx_clk_5 | 1002 | 255.5 | 245.2 | 10.3 | 145.8 | 136.4 | 9.4 |
| rx_clk_6 | 1002 | 254.9 | 245.8 | 9.2 | 142.5 | 136.3 | 6.3 |
| rx_clk_7 | 1002 | 246.5 | 234.8 | 11.6 | 138.6 | 130.3 | 8.3 |
| rx_clk_8 | 1002 | 256.2 | 239.5 | 16.7 | 143.6 | 133.8 | 9.8 |
| rx_clk_9 | 1002 | 255.8 | 245.5 | 10.3 | 146.0 | 136.7 | 9.4 |
| rx_clk_10 | 1002 | 255.4 | 246.2 | 9.2 | 142.9 | 136.6 | 6.3 |
| rx_clk_11 | 1002 | 246.7 | 235.1 | 11.6 | 138.8 | 130.6 | 8.3 |
| rx_clk_12 | 1002 | 256.5 | 239.8 | 16.7 | 143.8 | 134.1 | 9.8 |
| rx_clk_13 | 1002 | 255.9 | 245.6 | 10.3 | 146.1 | 136.7 | 9.4 |
| rx_clk_14 | 1002 | 255.0 | 245.8 | 9.2 | 142.6 | 136.3 | 6.3 |
| rx_clk_15 | 1002 | 246.5 | 234.8 | 11.6 | 138.6 | 130.3 | 8.3 |

core_clk by level:

| sinks in | count | SS latest | SS earliest | FF latest | FF earliest |
|---|---|---|---|---|---|
| macros | 24 | 507.0 | 402.4 | 333.4 | 259.7 |
| top | 3928 | 554.0 | 433.3 | 401.3 | 287.8 |
| u_quad_0 | 3163 | 502.1 | 452.6 | 307.1 | 279.5 |
| u_quad_1 | 3163 | 504.0 | 454.5 | 308.3 | 280.7 |
| u_quad_2 | 3163 | 504.3 | 454.8 | 308.5 | 280.9 |
| u_quad_3 | 3163 | 498.5 | 449.0 | 304.0 | 276.3 |

clock-report: FAIL, 17 clocks, worst insertion 554.0 ps, skew 151.7 ps on core_clk and 16.7 ps on the rx clocks; core_clk at SS: skew 151.7 ps; core_clk at FF: skew 141.7 ps
