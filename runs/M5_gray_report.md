# Gray bus delay and spread

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Each bit's delay runs from the launching clock pin to D of the first synchronizer stage, at most 700 ps.
Spread is the latest late arrival less the earliest early arrival over the bus at that D pin, launch clock latency included, at most 200 ps.
Delays and spreads are in ps. The top rows are flat across both levels, the quad rows are the quad alone.
Each bit's launching register and arrivals are in build/timing/6_final-base-base/gray_*.tsv.bits.

| level | lane | bus | bits | clocks | SS delay | SS spread | FF delay | FF spread |
|---|---|---|---|---|---|---|---|---|
| top | 0 | EB read image | 6 | core_clk to rx_clk_0 | 98.1 | 86.9 | 49.3 | 48.8 |
| top | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 94.3 | 53.6 | 47.4 | 26.8 |
| top | 0 | rate count | 12 | rx_clk_0 to core_clk | 102.5 | 66.5 | 52.0 | 34.8 |
| top | 1 | EB read image | 6 | core_clk to rx_clk_1 | 97.6 | 86.4 | 49.2 | 48.6 |
| top | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 97.4 | 56.7 | 49.0 | 28.8 |
| top | 1 | rate count | 12 | rx_clk_1 to core_clk | 100.4 | 67.5 | 51.1 | 35.2 |
| top | 2 | EB read image | 6 | core_clk to rx_clk_2 | 91.1 | 81.1 | 46.6 | 46.9 |
| top | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 94.0 | 54.8 | 47.7 | 28.1 |
| top | 2 | rate count | 12 | rx_clk_2 to core_clk | 101.8 | 69.1 | 51.7 | 36.5 |
| top | 3 | EB read image | 6 | core_clk to rx_clk_3 | 92.6 | 82.9 | 47.3 | 48.4 |
| top | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 98.0 | 60.3 | 49.2 | 30.7 |
| top | 3 | rate count | 12 | rx_clk_3 to core_clk | 116.7 | 85.1 | 58.5 | 43.4 |
| top | 4 | EB read image | 6 | core_clk to rx_clk_4 | 98.1 | 87.1 | 49.3 | 49.0 |
| top | 4 | EB write pointer | 6 | rx_clk_4 to core_clk | 94.3 | 53.6 | 47.4 | 26.8 |
| top | 4 | rate count | 12 | rx_clk_4 to core_clk | 102.5 | 66.5 | 52.0 | 34.8 |
| top | 5 | EB read image | 6 | core_clk to rx_clk_5 | 97.6 | 86.6 | 49.2 | 48.7 |
| top | 5 | EB write pointer | 6 | rx_clk_5 to core_clk | 97.4 | 56.6 | 49.0 | 28.8 |
| top | 5 | rate count | 12 | rx_clk_5 to core_clk | 100.4 | 67.5 | 51.1 | 35.2 |
| top | 6 | EB read image | 6 | core_clk to rx_clk_6 | 91.1 | 81.4 | 46.6 | 47.0 |
| top | 6 | EB write pointer | 6 | rx_clk_6 to core_clk | 94.0 | 54.8 | 47.7 | 28.1 |
| top | 6 | rate count | 12 | rx_clk_6 to core_clk | 101.8 | 69.1 | 51.7 | 36.5 |
| top | 7 | EB read image | 6 | core_clk to rx_clk_7 | 92.6 | 83.1 | 47.3 | 48.5 |
| top | 7 | EB write pointer | 6 | rx_clk_7 to core_clk | 98.0 | 60.3 | 49.2 | 30.7 |
| top | 7 | rate count | 12 | rx_clk_7 to core_clk | 116.7 | 85.1 | 58.5 | 43.4 |
| top | 8 | EB read image | 6 | core_clk to rx_clk_8 | 98.1 | 86.7 | 49.3 | 48.7 |
| top | 8 | EB write pointer | 6 | rx_clk_8 to core_clk | 94.3 | 53.6 | 47.4 | 26.8 |
| top | 8 | rate count | 12 | rx_clk_8 to core_clk | 102.5 | 66.5 | 52.0 | 34.8 |
| top | 9 | EB read image | 6 | core_clk to rx_clk_9 | 97.6 | 86.2 | 49.2 | 48.4 |
| top | 9 | EB write pointer | 6 | rx_clk_9 to core_clk | 97.4 | 56.7 | 49.0 | 28.8 |
| top | 9 | rate count | 12 | rx_clk_9 to core_clk | 100.4 | 67.5 | 51.1 | 35.2 |
| top | 10 | EB read image | 6 | core_clk to rx_clk_10 | 91.1 | 80.9 | 46.6 | 46.7 |
| top | 10 | EB write pointer | 6 | rx_clk_10 to core_clk | 94.0 | 54.9 | 47.7 | 28.1 |
| top | 10 | rate count | 12 | rx_clk_10 to core_clk | 101.8 | 69.1 | 51.7 | 36.5 |
| top | 11 | EB read image | 6 | core_clk to rx_clk_11 | 92.6 | 82.7 | 47.3 | 48.2 |
| top | 11 | EB write pointer | 6 | rx_clk_11 to core_clk | 98.0 | 60.3 | 49.2 | 30.7 |
| top | 11 | rate count | 12 | rx_clk_11 to core_clk | 116.7 | 85.1 | 58.5 | 43.4 |
| top | 12 | EB read image | 6 | core_clk to rx_clk_12 | 98.1 | 86.6 | 49.3 | 48.6 |
| top | 12 | EB write pointer | 6 | rx_clk_12 to core_clk | 94.3 | 53.7 | 47.4 | 26.8 |
| top | 12 | rate count | 12 | rx_clk_12 to core_clk | 102.5 | 66.5 | 52.0 | 34.8 |
| top | 13 | EB read image | 6 | core_clk to rx_clk_13 | 97.6 | 86.0 | 49.2 | 48.3 |
| top | 13 | EB write pointer | 6 | rx_clk_13 to core_clk | 97.4 | 56.7 | 49.0 | 28.8 |
| top | 13 | rate count | 12 | rx_clk_13 to core_clk | 100.4 | 67.6 | 51.1 | 35.2 |
| top | 14 | EB read image | 6 | core_clk to rx_clk_14 | 91.1 | 80.8 | 46.6 | 46.6 |
| top | 14 | EB write pointer | 6 | rx_clk_14 to core_clk | 94.0 | 54.8 | 47.7 | 28.1 |
| top | 14 | rate count | 12 | rx_clk_14 to core_clk | 101.8 | 69.1 | 51.7 | 36.5 |
| top | 15 | EB read image | 6 | core_clk to rx_clk_15 | 92.6 | 82.5 | 47.3 | 48.1 |
| top | 15 | EB write pointer | 6 | rx_clk_15 to core_clk | 98.0 | 60.3 | 49.2 | 30.7 |
| top | 15 | rate count | 12 | rx_clk_15 to core_clk | 116.7 | 85.1 | 58.5 | 43.4 |
| quad | 0 | EB read image | 6 | core_clk to rx_clk_0 | 98.1 | 60.1 | 49.3 | 31.2 |
| quad | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 94.3 | 54.9 | 47.4 | 27.6 |
| quad | 0 | rate count | 12 | rx_clk_0 to core_clk | 102.5 | 67.7 | 52.0 | 35.6 |
| quad | 1 | EB read image | 6 | core_clk to rx_clk_1 | 97.6 | 59.6 | 49.2 | 30.9 |
| quad | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 97.4 | 57.9 | 49.0 | 29.6 |
| quad | 1 | rate count | 12 | rx_clk_1 to core_clk | 100.4 | 68.7 | 51.1 | 35.9 |
| quad | 2 | EB read image | 6 | core_clk to rx_clk_2 | 91.1 | 54.3 | 46.6 | 29.3 |
| quad | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 94.0 | 56.1 | 47.7 | 28.8 |
| quad | 2 | rate count | 12 | rx_clk_2 to core_clk | 101.8 | 70.3 | 51.7 | 37.2 |
| quad | 3 | EB read image | 6 | core_clk to rx_clk_3 | 92.6 | 56.1 | 47.3 | 30.7 |
| quad | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 98.0 | 61.5 | 49.2 | 31.4 |
| quad | 3 | rate count | 12 | rx_clk_3 to core_clk | 116.7 | 86.3 | 58.5 | 44.1 |

gray-report: PASS, 60 buses, worst delay 116.7 ps (top lane 15 rate count at SS), worst spread 87.1 ps (top lane 4 EB read image at SS)
