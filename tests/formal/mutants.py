#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# MUTANTS
# name: (RTL file, text in the RTL, text in the copy)
MUTANTS = {
    # quad 22: $mux Y bit 0 of the type_ready choice, so candidate_last
    # toggles in every cycle that core_rst is low
    "quad_22": (
        "rtl/cfe_classify.sv",
        "      if (type_ready) begin\n        candidate_last <= candidate;\n",
        "      candidate_last <= candidate_last ^ 3'd1;\n"
        "      if (type_ready) begin\n        candidate_last <= candidate ^ 3'd1;\n",
    ),
    # quad control 104
    "quad_control_104": (
        "rtl/cfe_lane.sv",
        "assign status_start = !rx_reset & !rx_clear & (status_req == status_ack_rx);",
        "assign status_start = 1'b1 & !rx_clear & (status_req == status_ack_rx);",
    ),
    # top 9: $mux Y bit 1 of the rst choice of last, in reset and out of it
    "top_9": (
        "rtl/cfe_quad_arb.sv",
        "      blk_valid <= 1'b0;\n      last      <= 2'd3;\n"
        "    end else begin\n      blk_valid <= any_valid;\n"
        "      if (any_valid) begin\n        last <= grant_lane;\n",
        "      blk_valid <= 1'b0;\n      last      <= 2'd3 ^ 2'd2;\n"
        "    end else begin\n      blk_valid <= any_valid;\n      last <= last ^ 2'd2;\n"
        "      if (any_valid) begin\n        last <= grant_lane ^ 2'd2;\n",
    ),
    # top control 110: the enable of the read-clear write of LOS_COUNT is 1
    # instead of 0 during core_rst, and that write follows the reset write
    "top_control_110": (
        "rtl/cfe_lane.sv",
        "      if (core_rst) begin\n        counter[index] <= 16'd0;\n",
        "      if (core_rst) begin\n"
        "        counter[index] <= index == LOS ? {8'd0, counter_step[index]} : 16'd0;\n",
    ),
    # seed 2, 20: bit 1 of the wrapped difference forced, for the overflow
    # check only
    "seed2_20": (
        "rtl/cfe_elastic_buf.sv",
        "distance(write_pointer, image_rx) >= pointer_t'(OVERFLOW_FILL);",
        "distance_mutant(write_pointer, image_rx) >= pointer_t'(OVERFLOW_FILL);\n"
        "\n"
        "  function automatic pointer_t distance_mutant(pointer_t later, pointer_t earlier);\n"
        "    difference_t difference;\n"
        "    difference = difference_t'(later[INDEX_BITS-1:0]) - difference_t'(earlier[INDEX_BITS-1:0]);\n"
        "    if (later[INDEX_BITS] != earlier[INDEX_BITS]) begin\n"
        "      difference = (difference + difference_t'(EB_DEPTH)) | difference_t'(2);\n"
        "    end\n"
        "    if (difference < 0) begin\n"
        "      difference = difference + difference_t'(2 * EB_DEPTH);\n"
        "    end\n"
        "    return difference[POINTER_BITS-1:0];\n"
        "  endfunction\n",
    ),
    # seed 2, 24: read_clear no longer clears image, image_gray still cleared
    "seed2_24": (
        "rtl/cfe_elastic_buf.sv",
        "  always_ff @(posedge rd_clk) begin\n    if (read_clear) begin\n      image <= '0;\n"
        "      image_gray <= to_gray('0);\n",
        "  always_ff @(posedge rd_clk) begin\n"
        "    if (1'b0) begin\n      image <= '0;\n"
        "    end else if (!rd_lane_reset && image != image_target) begin\n"
        "      if (at_or_before(image, image_target)) begin\n        image <= image_up;\n"
        "      end else begin\n        image <= image_down;\n      end\n    end\n"
        "    if (read_clear) begin\n"
        "      image_gray <= to_gray('0);\n",
    ),
    # seed 3, 3: status_cv bit 7 loaded with 0 in every cycle
    "seed3_3": (
        "rtl/cfe_lane.sv",
        "      status_ovf      <= ovf_total;\n    end\n",
        "      status_ovf      <= ovf_total;\n    end\n    status_cv[7] <= 1'b0;\n",
    ),
    # seed 3, 11
    "seed3_11": (
        "rtl/cfe_quad_arb.sv",
        "assign first       = last + 2'd1;",
        "assign first       = last + 2'd0;",
    ),
    # seed 3, 27: bit 1 of the index difference forced before the wrap is
    # added, for the filled check only
    "seed3_27": (
        "rtl/cfe_elastic_buf.sv",
        "end else if (distance(write_sync, fill_base) >= pointer_t'(FILL_HALF)) begin",
        "end else if (distance_mutant(write_sync, fill_base) >= pointer_t'(FILL_HALF)) begin",
    ),
    # seed 4, control 106
    "seed4_control_106": (
        "rtl/cfe_lane.sv",
        "assign config_start = !core_down & (config_req == config_ack_core);",
        "assign config_start = !1'b0 & (config_req == config_ack_core);",
    ),
    # seed 3 control 106, seed 4 control 104: image_gray steps in every
    # cycle out of read_clear, image keeps its own enable
    "seed3_control_106": (
        "rtl/cfe_elastic_buf.sv",
        "    end else if (!rd_lane_reset && image != image_target) begin\n"
        "      if (at_or_before(image, image_target)) begin\n"
        "        image <= image_up;\n        image_gray <= to_gray(image_up);\n"
        "      end else begin\n"
        "        image <= image_down;\n        image_gray <= to_gray(image_down);\n"
        "      end\n    end\n",
        "    end else begin\n"
        "      if (!rd_lane_reset && image != image_target) begin\n"
        "        image <= at_or_before(image, image_target) ? image_up : image_down;\n"
        "      end\n"
        "      image_gray <= at_or_before(image, image_target) ? to_gray(image_up) : to_gray(image_down);\n"
        "    end\n",
    ),

    # DAMAGED INPUTS
    # Changes that are not equivalent, to show that a miter can fail.
    "seed4_control_106_damaged": (
        "rtl/cfe_lane.sv",
        "assign config_start = !core_down & (config_req == config_ack_core);",
        "assign config_start = 1'b1;",
    ),
}

# The filled check of seed 3, 27 needs its own copy of distance.
FILLED_DISTANCE = (
    "  function automatic pointer_t distance_mutant(pointer_t later, pointer_t earlier);\n"
    "    difference_t difference;\n"
    "    difference = difference_t'(later[INDEX_BITS-1:0]) - difference_t'(earlier[INDEX_BITS-1:0]);\n"
    "    if (later[INDEX_BITS] != earlier[INDEX_BITS]) begin\n"
    "      difference = (difference | difference_t'(2)) + difference_t'(EB_DEPTH);\n"
    "    end\n"
    "    if (difference < 0) begin\n"
    "      difference = difference + difference_t'(2 * EB_DEPTH);\n"
    "    end\n"
    "    return difference[POINTER_BITS-1:0];\n"
    "  endfunction\n\n"
)


def replace_once(text, old, new, label):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutants.py: {label}: expected text found {count} times")
    return text.replace(old, new)


# The copy keeps every line of the RTL but the changed ones and renames its
# module, so that both can be read into one miter. A change that is not found
# exactly once stops the run, so an RTL edit cannot leave a proof stale.
def write_copy(name, source, target):
    path, old, new = MUTANTS[name]
    text = source.read_text()
    module = pathlib.Path(path).stem

    text = replace_once(text, old, new, name)
    if name == "seed3_27":
        text = replace_once(text, "  // Valid for two pointers less than EB_DEPTH apart.\n",
                            FILLED_DISTANCE + "  // Valid for two pointers less than EB_DEPTH apart.\n", name)
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutants.py: {name}: module {module} not found")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()
    write_copy(args.name, args.source, args.target)


if __name__ == "__main__":
    main()
