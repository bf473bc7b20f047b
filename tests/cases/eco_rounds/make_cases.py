#!/usr/bin/env python3
"""Writes the ECO round cases for scripts/eco_rounds.py from r23e's sign-off figures, varied per case."""

import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))

# r23e, in ps: hold and setup at SS, TT and FF, worst slew at SS and clock pin slew at TT
HOLD = {"func": (24.7, 14.6, -0.8), "shift": (11.4, 13.0, -0.8), "capture": (11.4, 13.0, -0.8)}
SETUP = {"func": (19.3, 165.5, 243.4), "shift": (3482.1, 3644.3, 3734.6), "capture": (3482.1, 3644.3, 3734.6)}
SLEW_PIN = "g_lane[1].u_fill_lane.stage1_chroma[60]$_DFF_P_/SI"
CLOCK_PIN = "clkbuf_1_0__f_u_fill_ctrl.pack_clk_clone1/A"


def figures(mode, hold_ff=None, drop=(), replace=None):
    hold = list(HOLD[mode])
    if hold_ff is not None:
        hold[2] = hold_ff
    lines = []
    for index, corner in enumerate(("ss", "tt", "ff")):
        lines.append(f"hold_{corner}_ps {hold[index]:.2f}")
        lines.append(f"setup_{corner}_ps {SETUP[mode][index]:.2f}")
    lines += ["slew_ss_ps 320.0", "slew_limit_ss_ps 320.0", f"slew_pin_ss {SLEW_PIN}"]
    for corner, slew in (("ss", 52.4), ("tt", 35.8), ("ff", 27.1)):
        lines += [f"clock_slew_{corner}_ps {slew}", f"clock_slew_limit_{corner}_ps 320.0",
                  f"clock_slew_pin_{corner} {CLOCK_PIN}", f"clock_pin_slew_{corner}_ps {slew}"]
    lines = [line for line in lines if line.split()[0] not in drop]
    if replace:
        lines = [f"{line.split()[0]} {replace[line.split()[0]]}" if line.split()[0] in replace else line
                 for line in lines]
    return "\n".join(lines) + "\n"


def write(case, rounds):
    for number, (modes, markers) in enumerate(rounds, 1):
        folder = os.path.join(HERE, case, f"eco_{number}")
        os.makedirs(folder)
        for mode, text in modes.items():
            with open(os.path.join(folder, f"eco_figures_{mode}.txt"), "w") as handle:
                handle.write(text)
        if markers is not None:
            with open(os.path.join(folder, "eco_route.txt"), "w") as handle:
                handle.write(f"markers {markers}\n")


def round_of(hold_ff, markers=0, **changes):
    return ({mode: figures(mode, hold_ff, **changes.get(mode, {})) for mode in HOLD}, markers)


def main():
    for entry in os.listdir(HERE):
        if os.path.isdir(os.path.join(HERE, entry)):
            shutil.rmtree(os.path.join(HERE, entry))

    # bad input
    missing_mode = round_of(-0.8)
    del missing_mode[0]["shift"]
    write("missing_mode", [missing_mode])
    write("not_a_number", [round_of(-0.8, func={"replace": {"hold_ff_ps": "none"}})])
    write("missing_corner", [round_of(-0.8, capture={"drop": ("hold_tt_ps", "setup_tt_ps")})])
    write("no_route_figure", [round_of(-0.8, markers=None)])

    # decisions
    write("next", [round_of(-0.8)])
    write("raised", [round_of(-0.8), round_of(8.3)])
    write("not_raised", [round_of(-0.8), round_of(-1.2)])
    write("broken", [round_of(-0.8), round_of(6.1, markers=3)])
    write("limit", [round_of(-0.8), round_of(2.4), round_of(5.2)])


if __name__ == "__main__":
    main()
