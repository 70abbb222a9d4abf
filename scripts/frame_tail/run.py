#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "scan_shift"))
import cell_models

TAIL_LIMIT = 97
PEAK_SETTINGS = [1, 2, 16]
OFFSETS = 4
SIMULATION_SECONDS = 900

SOURCES = [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/rx_channel/peak_output.sv",
    "rtl/slowtime/channel_strip.sv",
    "rtl/slowtime/combiner.sv",
    "rtl/slowtime/record_skid.sv",
    "rtl/slowtime/ratio_divider.sv",
    "rtl/slowtime/threshold_detector.sv",
    "rtl/slowtime/record_buffer.sv",
    "rtl/slowtime/dma_streamer.sv",
]


# The strip and combiner of release 1.2 take the receiver enable, which the bench ties on.
def receiver_enable(root):
    return re.search(r"\binput\s+logic\s+\[3:0\]\s+channel_on\b", (root / "rtl/slowtime/combiner.sv").read_text()) is not None


def run(peaks, build, root):
    out = build / f"peaks_{peaks}"
    out.mkdir(parents=True, exist_ok=True)

    cells = [cell_models.STDCELL_DIR / "sg13g2_udp.v", cell_models.STDCELL_DIR / "sg13g2_stdcell.v"]
    sram = cell_models.sram_models(["RM_IHPSG13_1P_256x32_c2_bm_bist"])
    lines = ["+define+FUNCTIONAL", f"+peaks={peaks}", f"+offsets={OFFSETS}"]
    if receiver_enable(root):
        lines.append("+define+RECEIVER_ENABLE")
    lines += [str(path) for path in cells + sram] + [str(root / path) for path in SOURCES]
    lines.append(str(HERE / "frame_tail_tb.sv"))
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = out / "simulation.log"
    try:
        result = subprocess.run([str(REPO / "tools" / "simulate"), str(file_list), "frame_tail_tb", str(log)],
                                timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"simulation ran past {SIMULATION_SECONDS} s"
    text = log.read_text() if log.exists() else ""
    worst = re.search(r"^worst tail (\d+) cycles over (\d+) trials", text, re.M)
    if result.returncode != 0 or worst is None or "ERROR" in text:
        return None, f"failed (exit {result.returncode}), see {log}"
    return (int(worst.group(1)), int(worst.group(2))), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=str(REPO), help="folder that holds rtl/")
    parser.add_argument("--build", default=str(REPO / "build" / "checks" / "frame_tail"))
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    root = Path(arguments.rtl_root).resolve()
    missing = [path for path in SOURCES if not (root / path).is_file()]
    if missing:
        print(f"frame tail: FAIL, no {' '.join(missing)} under {root}")
        return 1
    print(f"frame tail: RTL under {root / 'rtl'}" + (", receiver enable tied on" if receiver_enable(root) else ""))
    failed = 0
    overall = 0
    for peaks in PEAK_SETTINGS:
        figures, error = run(peaks, build, root)
        if error:
            print(f"{peaks} peaks: FAIL: {error}")
            failed += 1
            continue
        worst, trials = figures
        overall = max(overall, worst)
        verdict = "PASS" if worst <= TAIL_LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{peaks} peaks: worst tail {worst} cycles over {trials} trials, limit {TAIL_LIMIT}: {verdict}")
    print(f"frame tail: worst {overall} cycles, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
