#!/usr/bin/env python3
import argparse
import pathlib
import sys

TILES = 16
SKEW_LIMIT_PS = 100.0
SESSION_KEYS = ("mode", "corner", "tiles", "top_parasitics", "unannotated_top_drivers", "unannotated_tile_drivers",
                "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def read_session(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    values = {}
    for line in lines:
        words = line.split()
        if len(words) < 2:
            raise ValueError(f"{path}: cannot read line '{line}'")
        values[words[0]] = words[1:] if len(words) > 2 else words[1]
    missing = [key for key in SESSION_KEYS if key not in values]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return values


def complete(session):
    """Why a session's figures cannot stand for the flat layout, if they cannot."""
    reasons = []
    if int(session["tiles"]) != TILES:
        reasons.append(f"{session['tiles']} tiles")
    if session["top_parasitics"] != "read":
        reasons.append("no parasitics of the top")
    for level in ("top", "tile"):
        count = int(session[f"unannotated_{level}_drivers"])
        if count:
            reasons.append(f"{count} loaded {level} nets without parasitics")
    return reasons


def timing(sessions):
    failed = False
    print(f"{'mode':6s} {'corner':6s} {'WNS ps':>8s} {'TNS ps':>9s} {'hold ps':>8s} {'hold TNS':>9s}  verdict")
    for session in sessions:
        reasons = complete(session)
        setup, hold = float(session["setup_wns_ps"]), float(session["hold_wns_ps"])
        verdict = "met" if setup >= 0 and hold >= 0 else "missed"
        if reasons:
            verdict = "not judged: " + ", ".join(reasons)
        failed |= verdict != "met"
        print(f"{session['mode']:6s} {session['corner']:6s} {setup:8.1f} {float(session['setup_tns_ps']):9.1f} "
              f"{hold:8.1f} {float(session['hold_tns_ps']):9.1f}  {verdict}")
    modes = sorted({(s["mode"], s["corner"]) for s in sessions})
    wanted = [(mode, corner) for mode in ("func", "shift") for corner in ("FF", "SS")]
    if modes != wanted:
        print(f"FAIL  flat timing needs {wanted}, has {modes}")
        failed = True
    print("FAIL  flat timing" if failed else "PASS  flat timing")
    return 1 if failed else 0


def skew(sessions, clock, limit):
    failed = False
    corners = []
    for session in sessions:
        if session["mode"] != "func":
            continue
        corners.append(session["corner"])
        key = f"{clock}_skew_ps"
        if key not in session:
            print(f"FAIL  {session['corner']}: no clock arrivals of {clock}")
            failed = True
            continue
        reasons = complete(session)
        value = float(session[key])
        detail = ", ".join(f"{level} {int(session[f'{clock}_{level}_registers'])} registers late "
                           f"{session[f'{clock}_{level}_late_ps'][0]} to {session[f'{clock}_{level}_late_ps'][1]} ps"
                           for level in ("top", "tile"))
        verdict = "met" if value <= limit else "missed"
        if reasons:
            verdict = "not judged: " + ", ".join(reasons)
        failed |= verdict != "met"
        print(f"{session['corner']:3s} {clock} skew {value:6.1f} ps (limit {limit:.0f}): {detail}; {verdict}")
    if sorted(corners) != ["FF", "SS"]:
        print(f"FAIL  skew needs functional sessions at FF and SS, has {sorted(corners)}")
        failed = True
    print(f"FAIL  {clock} skew" if failed else f"PASS  {clock} skew")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of the whole hierarchy.")
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit-ps", type=float, default=SKEW_LIMIT_PS)
    args = parser.parse_args()
    try:
        sessions = sorted((read_session(path) for path in args.sessions), key=lambda s: (s["mode"], s["corner"]))
        return timing(sessions) if args.check == "timing" else skew(sessions, args.clock, args.limit_ps)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
