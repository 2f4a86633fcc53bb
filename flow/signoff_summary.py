import os
import sys

# verdicts of make signoff: each status file holds the exit code of one run or check
status_dir = sys.argv[1]
expected = ["beam_channel", "algenib"] + [os.path.join("checks", name) for name in [
    "check-scan-shift", "check-reset-x", "check-flat-timing", "check-lane-spread", "check-output-skew",
    "check-clock-insertion", "check-channels", "check-utilization", "check-gate-equiv", "check-power-window",
    "check-power-settings", "check-link-rule", "check-merge-hold", "check-merge-room", "check-pin-grid",
    "check-wide-space"]]
expected += [name + "-wrong" for name in expected if name.startswith("checks")]
failed = []
for name in expected:
    path = os.path.join(status_dir, name)
    if not os.path.isfile(path):
        failed.append(f"{name} did not run")
        continue
    code = open(path).read().strip()
    if code != "0":
        failed.append(f"{name} exit {code}")
    print(f"{name:36s} {'pass' if code == '0' else 'FAIL'}")
# only SIGNOFF PASS signs a level off; OPEN exits 0 too
for level in ["beam_channel", "algenib"]:
    path = os.path.join("build/signoff", level + ".log")
    lines = open(path).read().strip().splitlines() if os.path.isfile(path) else []
    verdict = lines[-1] if lines else "no log"
    print(f"{level}: {verdict}")
    if not verdict.startswith("SIGNOFF PASS"):
        failed.append(f"{level} not signed off")
if failed:
    print("make signoff: FAIL: " + "; ".join(failed))
    sys.exit(1)
print("make signoff: every run and check passed")
