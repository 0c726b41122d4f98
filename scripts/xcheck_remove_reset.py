"""Copy rtl/ to a scratch folder with one register taken out of its reset."""

import argparse
import pathlib
import shutil
import sys

# name: (file, text with the reset, text without it)
REMOVALS = {
    "phase": ("npe_slot_bank.sv", "      phase <= 1'b0;\n", ""),
    "clear_count": ("npe_slot_bank.sv", "      clear_count <= '0;\n", ""),
    "read_valid": ("npe_slot_bank.sv", "      read_valid <= 1'b0;\n", ""),
    "engine_pending": ("npe_decoder.sv", "      engine_pending <= '0;\n", ""),
    "decoder_now": ("npe_decoder.sv",
                    "    if (reset) begin\n      now <= '0;\n    end else if",
                    "    if (1'b0) begin\n    end else if"),
    "mark_flushed": ("npe_decoder.sv", "if (reset || issue_step) begin", "if (issue_step) begin"),
    "partition_now": ("npe_cmd_queue.sv", "      now <= '0;\n", ""),
    "hold_valid": ("npe_cmd_queue.sv", "      hold_valid <= '0;\n", ""),
    "constants": ("npe_cmd_queue.sv", "        constants[index] <= '0;\n", ""),
    "finished": ("npe_step_ctrl.sv", "if (reset || tick_taken) begin", "if (tick_taken) begin"),
    "credits": ("npe_sweep_ctrl.sv", "      credits <= CREDIT_WIDTH'(SPIKE_FIFO_DEPTH);\n", ""),
    "read_neuron": ("npe_sweep_ctrl.sv", "      read_neuron <= '0;\n", ""),
    "spike_count": ("npe_spike_fifo.sv", "      count <= '0;\n", ""),
    "above": ("npe_spike_merge.sv", "      above <= '0;\n", ""),
    "word_valid": ("npe_spike_merge.sv", "      word_valid <= 1'b0;\n", ""),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("name", choices=sorted(REMOVALS) + ["list"])
parser.add_argument("target", nargs="?", type=pathlib.Path)
args = parser.parse_args()

if args.name == "list":
    print("\n".join(REMOVALS))
    sys.exit(0)
if args.target is None:
    sys.exit("a target folder is needed")

root = pathlib.Path(__file__).resolve().parent.parent
if args.target.resolve() == (root / "rtl").resolve():
    sys.exit("the target must be a scratch folder, not rtl/")

file, with_reset, without_reset = REMOVALS[args.name]
shutil.rmtree(args.target, ignore_errors=True)
shutil.copytree(root / "rtl", args.target)
path = args.target / file
text = path.read_text()
if text.count(with_reset) != 1:
    sys.exit(f"{file}: the reset of {args.name} is found {text.count(with_reset)} times, not once")
path.write_text(text.replace(with_reset, without_reset))
print(f"{path}: {args.name} left out of the reset")
