#!/usr/bin/env python3
"""Writes the ECO round cases for scripts/eco_rounds.py from r23e's sign-off figures, varied per case.

Every case folder below this one is generated; run this script again after changing it."""

import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))

# r23e, in ps: hold and setup at SS, TT and FF, worst data slew at SS
HOLD = {"func": (24.7, 14.6, -0.8), "shift": (11.4, 13.0, -0.8), "capture": (11.4, 13.0, -0.8)}
SETUP = {"func": (19.3, 165.5, 243.4), "shift": (3482.1, 3644.3, 3734.6), "capture": (3482.1, 3644.3, 3734.6)}
SLEW_PIN = "g_lane[1].u_fill_lane.stage1_chroma[60]$_DFF_P_/SI"

# clock-path slew as scripts/check_clocks.tcl prints it, against the constraints' 60 ps
CLOCK_SLEW = {"slow": 52.4, "typical": 35.8, "fast": 27.1}
CLOCK_PIN = "clkbuf_1_0__f_u_fill_ctrl.pack_clk_clone1/A rise"
GATE_PIN = "u_fill_ctrl.u_pack_gate.u_icg_clone1/CLK rise"
# rh1's layout at slow, worst first
OVER_RH1 = [("u_fill_ctrl.u_pack_gate.u_icg_clone1/CLK rise", 84.2),
            ("u_fill_ctrl.u_pack_gate.u_icg_clone1/CLK fall", 81.8),
            ("u_reg_clock_mux.u_select/A1 rise", 79.3),
            ("u_reg_clock_mux.u_select/A1 fall", 78.5),
            ("clkbuf_0_u_fill_ctrl.pack_clk_clone1/A rise", 74.9),
            ("u_fill_ctrl.u_pack_gate.u_icg_clone1/GCLK rise", 73.3),
            ("clkbuf_leaf_19_clk/A rise", 70.2),
            ("clkbuf_leaf_19_clk/A fall", 67.4)]
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")


def figures(mode, hold_ff, setup=None, slew=320.0, drop=(), replace=None):
    hold = list(HOLD[mode])
    hold[2] = hold_ff
    setup = setup or SETUP[mode]
    lines = []
    for index, corner in enumerate(("ss", "tt", "ff")):
        lines.append(f"hold_{corner}_ps {hold[index]:.2f}")
        lines.append(f"setup_{corner}_ps {setup[index]:.2f}")
    lines += [f"slew_ss_ps {slew:.1f}", "slew_limit_ss_ps 320.0", f"slew_pin_ss {SLEW_PIN}"]
    lines = [line for line in lines if line.split()[0] not in drop]
    if replace:
        lines = [f"{line.split()[0]} {replace[line.split()[0]]}" if line.split()[0] in replace else line
                 for line in lines]
    return "\n".join(lines) + "\n"


def clock_log(mode, corner, worst=None, over=()):
    """The lines of one CHECK_SLEW_ONLY session, with the pin transitions in over listed as over 60 ps."""
    pins = 28884 if mode == "func" else 28880
    lines = ["[WARNING STA-1212] asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz line 13178, "
             "timing group from output port.",
             f"check_clocks: 6_final.odb, mode {mode}, corner {corner}, parasitics extracted (6_final.spef)",
             f"check_clocks: {pins // 2} clock network pins, 1932 buffers and inverters, 155 clock gates, "
             "other cells 1 AO22x2_ASAP7_75t_L"]
    if mode == "shift":
        lines.append("check_clocks: 5838 clock pins get no edge, such as "
                     "u_fill_window.lane_center[33]$_DFF_P__clone2/CLK; scan_en is freed from case analysis "
                     "for the clock gates to pass the clock")
    if worst is None:
        worst = over[0] if over else (CLOCK_PIN, CLOCK_SLEW[corner])
    lines.append(f"check_clocks: clock slew at {pins} pin transitions, worst {worst[0]} {worst[1]:.1f} ps against 60")
    problems = [f"check_clocks: clock slew over its limit at {pin} {slew:.1f} ps" for pin, slew in over[:20]]
    if len(over) > 20:
        problems.append(f"check_clocks: {len(over)} clock pin transitions over their limit in all")
    lines += problems
    lines.append(f"check_clocks: {len(problems)} problems")
    lines.append(f"check_clocks: {'FAIL' if problems else 'PASS'}")
    return "\n".join(lines) + "\n"


def round_of(hold_ff, markers=0, clocks=None, **changes):
    """The files of one round's folder. changes maps a mode to figures() arguments; clocks maps
    (mode, corner) to clock_log() arguments, or to None for a missing log."""
    files = {f"eco_figures_{mode}.txt": figures(mode, hold_ff, **changes.get(mode, {})) for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            arguments = (clocks or {}).get((mode, corner), {})
            if arguments is not None:
                files[f"clocks_{mode}_{corner}.log"] = clock_log(mode, corner, **arguments)
    if markers is not None:
        files["eco_route.txt"] = f"markers {markers}\n"
    return files


def write(case, rounds):
    for number, files in enumerate(rounds):
        folder = os.path.join(HERE, case, f"eco_{number}")
        os.makedirs(folder)
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)


def main():
    for entry in os.listdir(HERE):
        if os.path.isdir(os.path.join(HERE, entry)):
            shutil.rmtree(os.path.join(HERE, entry))
    source = round_of(-3.1)

    # bad input
    missing_mode = round_of(-0.8)
    del missing_mode["eco_figures_shift.txt"]
    write("missing_mode", [source, missing_mode])
    write("not_a_number", [source, round_of(-0.8, func={"replace": {"hold_ff_ps": "none"}})])
    write("missing_corner", [source, round_of(-0.8, capture={"drop": ("hold_tt_ps", "setup_tt_ps")})])
    write("no_route_figure", [source, round_of(-0.8, markers=None)])
    write("missing_clock_log", [source, round_of(-0.8, clocks={("shift", "fast"): None})])
    unparsed = round_of(-0.8)
    unparsed["clocks_func_slow.log"] = unparsed["clocks_func_slow.log"].replace(" 52.4 ps against 60", "")
    write("unparsed_clock_log", [source, unparsed])
    cut = round_of(-3.1)
    cut["clocks_capture_typical.log"] = "\n".join(cut["clocks_capture_typical.log"].split("\n")[:3]) + "\n"
    write("clock_log_cut", [cut, round_of(-0.8)])
    write("no_round", [source])

    # decisions
    write("next", [source, round_of(-0.8)])
    write("raised", [source, round_of(-0.8), round_of(8.3)])
    write("not_raised", [source, round_of(-0.8), round_of(-1.2)])
    write("broken", [source, round_of(-0.8), round_of(6.1, markers=3)])
    write("limit", [source, round_of(-0.8), round_of(2.4), round_of(5.2)])

    # func setup at SS against round 0: 6 ps at once, or 4 ps and then 2 ps more
    write("setup_drop", [source, round_of(-0.8, func={"setup": (13.3, 165.5, 243.4)})])
    write("setup_drop_later", [source, round_of(-0.8, func={"setup": (15.3, 165.5, 243.4)}),
                               round_of(2.4, func={"setup": (13.3, 165.5, 243.4)})])
    negative = round_of(-3.1, func={"setup": (-2.0, 165.5, 243.4)})
    write("setup_still_negative", [negative, round_of(-0.8, func={"setup": (-1.5, 165.5, 243.4)})])
    write("setup_negative_worse", [negative, round_of(-0.8, func={"setup": (-2.0, 165.5, 243.4)}),
                                   round_of(2.4, func={"setup": (-3.0, 165.5, 243.4)})])

    # clock transition over its limit in round 0: kept, made worse, more pins over
    rh1 = {("func", "slow"): {"over": OVER_RH1}}
    worse = OVER_RH1 + [(f"clkbuf_leaf_{index}_clk/A rise", 61.0) for index in range(14)]
    worse[0] = (GATE_PIN, 86.0)
    write("clock_still_over", [round_of(-3.1, clocks=rh1), round_of(-0.8, clocks=rh1)])
    write("clock_over_worse", [round_of(-3.1, clocks=rh1), round_of(-0.8, clocks=rh1),
                               round_of(2.4, clocks={("func", "slow"): {"over": worse}})])
    leaf = [("clkbuf_leaf_19_clk/A rise", 62.0), ("clkbuf_leaf_19_clk/A fall", 61.2)]
    more = [("clkbuf_leaf_20_clk/A rise", 60.6), ("clkbuf_leaf_20_clk/A fall", 60.3)]
    write("every_round_broken", [source, round_of(-0.8, markers=3, clocks={("shift", "fast"): {"over": leaf}}),
                                 round_of(2.4, markers=3, clocks={("shift", "fast"): {"over": leaf + more}})])

    # data slew and router markers over in round 0 and not worse
    write("slew_still_over", [round_of(-3.1, func={"slew": 325.0}), round_of(-0.8, func={"slew": 323.0})])
    write("markers_still_over", [round_of(-3.1, markers=2), round_of(-0.8, markers=2)])


if __name__ == "__main__":
    main()
