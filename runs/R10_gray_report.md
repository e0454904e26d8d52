# Gray bus delay and spread

Stage 6_final (quad variant base, top variant base): parasitics extracted from the routed layout, clocks propagated through the built trees.
Each bit's delay runs from the launching clock pin to D of the first synchronizer stage, at most 700 ps.
Spread is the latest late arrival less the earliest early arrival over the bus at that D pin, launch clock latency included, at most 200 ps.
Delays and spreads are in ps. The top rows are flat across both levels, the quad rows are the quad alone.
Each bit's launching register and arrivals are in build/timing/6_final-base-base/gray_*.tsv.bits.

| level | lane | bus | bits | clocks | SS delay | SS spread | FF delay | FF spread |
|---|---|---|---|---|---|---|---|---|
| top | 0 | EB read image | 6 | core_clk to rx_clk_0 | 94.9 | 81.6 | 47.8 | 46.8 |
| top | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 97.0 | 55.8 | 48.9 | 28.9 |
| top | 0 | rate count | 12 | rx_clk_0 to core_clk | 101.8 | 67.3 | 51.8 | 35.6 |
| top | 1 | EB read image | 6 | core_clk to rx_clk_1 | 112.7 | 101.0 | 55.5 | 56.5 |
| top | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 105.3 | 66.4 | 52.6 | 34.4 |
| top | 1 | rate count | 12 | rx_clk_1 to core_clk | 103.0 | 69.4 | 51.5 | 35.7 |
| top | 2 | EB read image | 6 | core_clk to rx_clk_2 | 93.3 | 81.4 | 47.2 | 46.4 |
| top | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 93.6 | 55.0 | 47.5 | 28.2 |
| top | 2 | rate count | 12 | rx_clk_2 to core_clk | 108.5 | 74.7 | 54.7 | 38.7 |
| top | 3 | EB read image | 6 | core_clk to rx_clk_3 | 94.5 | 81.4 | 48.2 | 47.0 |
| top | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 93.7 | 53.6 | 47.2 | 27.0 |
| top | 3 | rate count | 12 | rx_clk_3 to core_clk | 100.8 | 65.8 | 51.2 | 34.1 |
| top | 4 | EB read image | 6 | core_clk to rx_clk_4 | 94.9 | 81.5 | 47.8 | 46.7 |
| top | 4 | EB write pointer | 6 | rx_clk_4 to core_clk | 97.0 | 55.8 | 48.9 | 28.9 |
| top | 4 | rate count | 12 | rx_clk_4 to core_clk | 101.8 | 67.3 | 51.8 | 35.6 |
| top | 5 | EB read image | 6 | core_clk to rx_clk_5 | 112.7 | 100.9 | 55.5 | 56.4 |
| top | 5 | EB write pointer | 6 | rx_clk_5 to core_clk | 105.3 | 66.4 | 52.6 | 34.4 |
| top | 5 | rate count | 12 | rx_clk_5 to core_clk | 103.0 | 69.4 | 51.5 | 35.7 |
| top | 6 | EB read image | 6 | core_clk to rx_clk_6 | 93.3 | 81.3 | 47.2 | 46.3 |
| top | 6 | EB write pointer | 6 | rx_clk_6 to core_clk | 93.6 | 55.0 | 47.5 | 28.2 |
| top | 6 | rate count | 12 | rx_clk_6 to core_clk | 108.5 | 74.7 | 54.7 | 38.7 |
| top | 7 | EB read image | 6 | core_clk to rx_clk_7 | 94.5 | 81.3 | 48.2 | 46.9 |
| top | 7 | EB write pointer | 6 | rx_clk_7 to core_clk | 93.7 | 53.6 | 47.2 | 27.0 |
| top | 7 | rate count | 12 | rx_clk_7 to core_clk | 100.8 | 65.8 | 51.2 | 34.1 |
| top | 8 | EB read image | 6 | core_clk to rx_clk_8 | 94.9 | 81.0 | 47.8 | 46.2 |
| top | 8 | EB write pointer | 6 | rx_clk_8 to core_clk | 97.0 | 55.8 | 48.9 | 28.9 |
| top | 8 | rate count | 12 | rx_clk_8 to core_clk | 101.8 | 67.3 | 51.8 | 35.6 |
| top | 9 | EB read image | 6 | core_clk to rx_clk_9 | 112.7 | 100.4 | 55.5 | 55.9 |
| top | 9 | EB write pointer | 6 | rx_clk_9 to core_clk | 105.3 | 66.4 | 52.6 | 34.4 |
| top | 9 | rate count | 12 | rx_clk_9 to core_clk | 103.0 | 69.4 | 51.5 | 35.7 |
| top | 10 | EB read image | 6 | core_clk to rx_clk_10 | 93.3 | 80.7 | 47.2 | 45.8 |
| top | 10 | EB write pointer | 6 | rx_clk_10 to core_clk | 93.6 | 55.0 | 47.5 | 28.2 |
| top | 10 | rate count | 12 | rx_clk_10 to core_clk | 108.5 | 74.8 | 54.7 | 38.8 |
| top | 11 | EB read image | 6 | core_clk to rx_clk_11 | 94.5 | 80.7 | 48.2 | 46.4 |
| top | 11 | EB write pointer | 6 | rx_clk_11 to core_clk | 93.7 | 53.6 | 47.2 | 27.0 |
| top | 11 | rate count | 12 | rx_clk_11 to core_clk | 100.8 | 65.8 | 51.2 | 34.1 |
| top | 12 | EB read image | 6 | core_clk to rx_clk_12 | 94.9 | 80.7 | 47.8 | 46.0 |
| top | 12 | EB write pointer | 6 | rx_clk_12 to core_clk | 97.0 | 55.8 | 48.9 | 29.0 |
| top | 12 | rate count | 12 | rx_clk_12 to core_clk | 101.8 | 67.3 | 51.8 | 35.6 |
| top | 13 | EB read image | 6 | core_clk to rx_clk_13 | 112.7 | 100.1 | 55.5 | 55.7 |
| top | 13 | EB write pointer | 6 | rx_clk_13 to core_clk | 105.3 | 66.4 | 52.6 | 34.4 |
| top | 13 | rate count | 12 | rx_clk_13 to core_clk | 103.0 | 69.4 | 51.5 | 35.7 |
| top | 14 | EB read image | 6 | core_clk to rx_clk_14 | 93.3 | 80.4 | 47.2 | 45.6 |
| top | 14 | EB write pointer | 6 | rx_clk_14 to core_clk | 93.6 | 55.0 | 47.5 | 28.2 |
| top | 14 | rate count | 12 | rx_clk_14 to core_clk | 108.5 | 74.7 | 54.7 | 38.8 |
| top | 15 | EB read image | 6 | core_clk to rx_clk_15 | 94.5 | 80.4 | 48.2 | 46.2 |
| top | 15 | EB write pointer | 6 | rx_clk_15 to core_clk | 93.7 | 53.6 | 47.2 | 27.0 |
| top | 15 | rate count | 12 | rx_clk_15 to core_clk | 100.8 | 65.8 | 51.2 | 34.1 |
| quad | 0 | EB read image | 6 | core_clk to rx_clk_0 | 94.9 | 54.3 | 47.8 | 28.6 |
| quad | 0 | EB write pointer | 6 | rx_clk_0 to core_clk | 97.0 | 57.1 | 48.9 | 29.7 |
| quad | 0 | rate count | 12 | rx_clk_0 to core_clk | 101.8 | 68.5 | 51.8 | 36.4 |
| quad | 1 | EB read image | 6 | core_clk to rx_clk_1 | 112.7 | 73.7 | 55.5 | 38.3 |
| quad | 1 | EB write pointer | 6 | rx_clk_1 to core_clk | 105.3 | 67.6 | 52.6 | 35.1 |
| quad | 1 | rate count | 12 | rx_clk_1 to core_clk | 103.0 | 70.6 | 51.5 | 36.5 |
| quad | 2 | EB read image | 6 | core_clk to rx_clk_2 | 93.3 | 54.0 | 47.2 | 28.2 |
| quad | 2 | EB write pointer | 6 | rx_clk_2 to core_clk | 93.6 | 56.2 | 47.5 | 28.9 |
| quad | 2 | rate count | 12 | rx_clk_2 to core_clk | 108.5 | 76.0 | 54.7 | 39.5 |
| quad | 3 | EB read image | 6 | core_clk to rx_clk_3 | 94.5 | 54.0 | 48.2 | 28.8 |
| quad | 3 | EB write pointer | 6 | rx_clk_3 to core_clk | 93.7 | 54.8 | 47.2 | 27.8 |
| quad | 3 | rate count | 12 | rx_clk_3 to core_clk | 100.8 | 67.0 | 51.2 | 34.9 |

gray-report: PASS, 60 buses, worst delay 112.7 ps (top lane 13 EB read image at SS), worst spread 101.0 ps (top lane 1 EB read image at SS)
