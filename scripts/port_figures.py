"""Port groups' slacks in the layout's session against sign-off's sessions of one corner.

Reads 'port figures SESSION GROUP CHECK CORNER SLACK' lines on stdin, from make
port-figures-beam, and writes one row a group and check: the slack in the layout's session of
two corners, the slack in the session of that corner alone, and the difference (layout less
one-corner; positive where the layout reads better). Every group and check must be present in
both sessions.
"""
import sys


def main():
    seen = {}
    for number, line in enumerate(sys.stdin, 1):
        words = line.split()
        if len(words) != 7 or words[:2] != ["port", "figures"]:
            sys.exit(f"port figures: line {number} unparsed: {line.rstrip()}")
        session, group, check, corner, slack = words[2:]
        try:
            value = float(slack)
        except ValueError:
            sys.exit(f"port figures: line {number}: slack {slack!r} is no number")
        seen[(session, group, check, corner)] = value
    keys = sorted({(group, check, corner) for session, group, check, corner in seen})
    if not keys:
        sys.exit("port figures: no figures read")
    print(f"{'group':16} {'check':6} {'corner':6} {'layout':>8} {'alone':>8} {'diff':>7}")
    for group, check, corner in keys:
        layout = seen.get(("layout", group, check, corner))
        alone = seen.get((corner, group, check, corner))
        if layout is None or alone is None:
            sys.exit(f"port figures: {group} {check} {corner} missing from a session")
        print(f"{group:16} {check:6} {corner:6} {layout:8.1f} {alone:8.1f} {layout - alone:+7.1f}")


if __name__ == "__main__":
    main()
