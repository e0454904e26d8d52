# Gray bus delay and spread

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Each bit's delay runs from the launching clock pin to D of the first synchronizer stage, at most 700 ps.
Spread is the latest late arrival less the earliest early arrival over the bus at that D pin, launch clock latency included, at most 200 ps.
Delays and spreads are in ps. The top rows are flat across both levels, the quad rows are the quad alone.
Each bit's launching register and arrivals are in build/timing/6_final-base-base/gray_*.tsv.bits.

| level | lane | bus | bits | clocks | SS delay | SS spread | FF delay | FF spread |
|---|---|---|---|---|---|---|---|---|
| top | 0 | EB read image | 6 | core_clk to rx_clk_0 | 93.2 | 81.8 | 47.0 | 46.1 |
| top | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 106.7 | 65.6 | 53.6 | 33.0 |
| top | 0 | rate count | 12 | rx_clk_0 to core_clk | 102.5 | 66.7 | 52.0 | 34.5 |
| top | 1 | EB read image | 6 | core_clk to rx_clk_1 | 93.0 | 79.2 | 47.0 | 45.3 |
| top | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 97.6 | 60.8 | 48.9 | 30.8 |
| top | 1 | rate count | 12 | rx_clk_1 to core_clk | 104.5 | 71.1 | 53.0 | 37.2 |
| top | 2 | EB read image | 6 | core_clk to rx_clk_2 | 99.3 | 86.2 | 49.9 | 48.8 |
| top | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 92.4 | 53.3 | 46.7 | 27.5 |
| top | 2 | rate count | 12 | rx_clk_2 to core_clk | 100.6 | 67.5 | 51.2 | 35.7 |
| top | 3 | EB read image | 6 | core_clk to rx_clk_3 | 103.7 | 88.8 | 51.5 | 49.6 |
| top | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 95.9 | 57.4 | 48.1 | 29.4 |
| top | 3 | rate count | 12 | rx_clk_3 to core_clk | 100.7 | 67.4 | 51.2 | 35.3 |
| top | 4 | EB read image | 6 | core_clk to rx_clk_4 | 93.2 | 82.1 | 47.0 | 46.3 |
| top | 4 | EB write pointer | 6 | rx_clk_4 to core_clk | 106.7 | 65.6 | 53.6 | 33.0 |
| top | 4 | rate count | 12 | rx_clk_4 to core_clk | 102.5 | 66.7 | 52.0 | 34.5 |
| top | 5 | EB read image | 6 | core_clk to rx_clk_5 | 93.0 | 79.5 | 47.0 | 45.5 |
| top | 5 | EB write pointer | 6 | rx_clk_5 to core_clk | 97.6 | 60.8 | 48.9 | 30.8 |
| top | 5 | rate count | 12 | rx_clk_5 to core_clk | 104.5 | 71.1 | 53.0 | 37.2 |
| top | 6 | EB read image | 6 | core_clk to rx_clk_6 | 99.3 | 86.5 | 49.9 | 48.9 |
| top | 6 | EB write pointer | 6 | rx_clk_6 to core_clk | 92.4 | 53.3 | 46.7 | 27.5 |
| top | 6 | rate count | 12 | rx_clk_6 to core_clk | 100.6 | 67.5 | 51.2 | 35.7 |
| top | 7 | EB read image | 6 | core_clk to rx_clk_7 | 103.7 | 89.1 | 51.5 | 49.8 |
| top | 7 | EB write pointer | 6 | rx_clk_7 to core_clk | 95.9 | 57.4 | 48.1 | 29.4 |
| top | 7 | rate count | 12 | rx_clk_7 to core_clk | 100.7 | 67.4 | 51.2 | 35.3 |
| top | 8 | EB read image | 6 | core_clk to rx_clk_8 | 93.2 | 82.1 | 47.0 | 46.3 |
| top | 8 | EB write pointer | 6 | rx_clk_8 to core_clk | 106.7 | 65.6 | 53.6 | 33.0 |
| top | 8 | rate count | 12 | rx_clk_8 to core_clk | 102.5 | 66.7 | 52.0 | 34.5 |
| top | 9 | EB read image | 6 | core_clk to rx_clk_9 | 93.0 | 79.6 | 47.0 | 45.5 |
| top | 9 | EB write pointer | 6 | rx_clk_9 to core_clk | 97.6 | 60.8 | 48.9 | 30.9 |
| top | 9 | rate count | 12 | rx_clk_9 to core_clk | 104.5 | 71.1 | 53.0 | 37.3 |
| top | 10 | EB read image | 6 | core_clk to rx_clk_10 | 99.3 | 86.6 | 49.9 | 48.9 |
| top | 10 | EB write pointer | 6 | rx_clk_10 to core_clk | 92.4 | 53.3 | 46.7 | 27.6 |
| top | 10 | rate count | 12 | rx_clk_10 to core_clk | 100.6 | 67.5 | 51.2 | 35.7 |
| top | 11 | EB read image | 6 | core_clk to rx_clk_11 | 103.7 | 89.2 | 51.5 | 49.8 |
| top | 11 | EB write pointer | 6 | rx_clk_11 to core_clk | 95.9 | 57.4 | 48.1 | 29.4 |
| top | 11 | rate count | 12 | rx_clk_11 to core_clk | 100.7 | 67.4 | 51.2 | 35.4 |
| top | 12 | EB read image | 6 | core_clk to rx_clk_12 | 93.2 | 81.6 | 47.0 | 45.8 |
| top | 12 | EB write pointer | 6 | rx_clk_12 to core_clk | 106.7 | 65.7 | 53.6 | 33.1 |
| top | 12 | rate count | 12 | rx_clk_12 to core_clk | 102.5 | 66.8 | 52.0 | 34.5 |
| top | 13 | EB read image | 6 | core_clk to rx_clk_13 | 93.0 | 79.0 | 47.0 | 45.0 |
| top | 13 | EB write pointer | 6 | rx_clk_13 to core_clk | 97.6 | 60.9 | 48.9 | 30.9 |
| top | 13 | rate count | 12 | rx_clk_13 to core_clk | 104.5 | 71.1 | 53.0 | 37.3 |
| top | 14 | EB read image | 6 | core_clk to rx_clk_14 | 99.3 | 86.0 | 49.9 | 48.5 |
| top | 14 | EB write pointer | 6 | rx_clk_14 to core_clk | 92.4 | 53.3 | 46.7 | 27.5 |
| top | 14 | rate count | 12 | rx_clk_14 to core_clk | 100.6 | 67.5 | 51.2 | 35.7 |
| top | 15 | EB read image | 6 | core_clk to rx_clk_15 | 103.7 | 88.6 | 51.5 | 49.3 |
| top | 15 | EB write pointer | 6 | rx_clk_15 to core_clk | 95.9 | 57.5 | 48.1 | 29.4 |
| top | 15 | rate count | 12 | rx_clk_15 to core_clk | 100.7 | 67.4 | 51.2 | 35.4 |
| quad | 0 | EB read image | 6 | core_clk to rx_clk_0 | 93.2 | 53.9 | 47.0 | 27.6 |
| quad | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 106.7 | 66.9 | 53.6 | 33.8 |
| quad | 0 | rate count | 12 | rx_clk_0 to core_clk | 102.5 | 68.0 | 52.0 | 35.3 |
| quad | 1 | EB read image | 6 | core_clk to rx_clk_1 | 93.0 | 51.3 | 47.0 | 26.7 |
| quad | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 97.6 | 62.1 | 48.9 | 31.6 |
| quad | 1 | rate count | 12 | rx_clk_1 to core_clk | 104.5 | 72.3 | 53.0 | 38.0 |
| quad | 2 | EB read image | 6 | core_clk to rx_clk_2 | 99.3 | 58.3 | 49.9 | 30.2 |
| quad | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 92.4 | 54.5 | 46.7 | 28.3 |
| quad | 2 | rate count | 12 | rx_clk_2 to core_clk | 100.6 | 68.8 | 51.2 | 36.4 |
| quad | 3 | EB read image | 6 | core_clk to rx_clk_3 | 103.7 | 61.0 | 51.5 | 31.0 |
| quad | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 95.9 | 58.6 | 48.1 | 30.2 |
| quad | 3 | rate count | 12 | rx_clk_3 to core_clk | 100.7 | 68.6 | 51.2 | 36.1 |

gray-report: PASS, 60 buses, worst delay 106.7 ps (top lane 12 EB write pointer at SS), worst spread 89.2 ps (top lane 11 EB read image at SS)
