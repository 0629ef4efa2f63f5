import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing", "unannotated"]


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


def stop_reason(log):
    if not log.exists():
        return "not run"
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    return errors[-1] if errors else "stopped without a result"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    lines = [f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
             f"{'hold WNS':>9} {'hold TNS':>10} {'failing':>8} {'unannotated':>11} {'seconds':>8}  verdict"]
    failures = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            run = f"{mode}_{corner}"
            result = args.dir / f"{run}.result"
            if not result.exists():
                reason = stop_reason(args.dir / f"{run}.log")
                lines.append(f"{mode:<8} {corner:<6} {'':>10} {'':>11} {'':>8} {'':>9} {'':>10} {'':>8} {'':>11} {'':>8}  FAIL")
                failures.append(f"{run}: {reason}")
                continue
            values = read_result(result)
            missing = [column for column in COLUMNS if column not in values]
            if missing:
                lines.append(f"{mode:<8} {corner:<6}  FAIL")
                failures.append(f"{run}: result lacks {', '.join(missing)}")
                continue
            setup = float(values["setup_wns_ps"])
            hold = float(values["hold_wns_ps"])
            failing = int(values["setup_failing"]) + int(values["hold_failing"])
            ok = setup >= 0 and hold >= 0 and failing == 0
            lines.append(f"{mode:<8} {corner:<6} {setup:>10.1f} {float(values['setup_tns_ps']):>11.1f} "
                         f"{values['setup_failing']:>8} {hold:>9.1f} {float(values['hold_tns_ps']):>10.1f} "
                         f"{values['hold_failing']:>8} {values['unannotated']:>11} {values.get('seconds', ''):>8}  "
                         f"{'pass' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"{run}: setup {setup:.1f} ps ({values['setup_failing']} ends), "
                                f"hold {hold:.1f} ps ({values['hold_failing']} ends)")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
