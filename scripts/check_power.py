import argparse
import json
import sys

LIMIT_MW = 85.9


def main():
    arguments = argparse.ArgumentParser(description="the sign-off power figure against the specification's power target")
    arguments.add_argument("report", help="report.json of a sign-off run with the power check")
    arguments.add_argument("--limit-mw", type=float, default=LIMIT_MW)
    options = arguments.parse_args()

    try:
        with open(options.report) as stream:
            report = json.load(stream)
        power = report["figures"]["power_mw"]
        verdict = report["checks"]["power"]["status"]
        if not isinstance(power, (int, float)):
            raise ValueError(f"power_mw is {power!r}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_power: ERROR cannot read the power figure and the power check's verdict in {options.report}: {error!r}")
        return 2

    print(f"check_power: power_mw {power:.2f} mW, target at most {options.limit_mw:.1f} mW, power check {verdict}")
    if verdict != "pass":
        print("check_power: FAIL the power check itself did not pass")
        return 1
    if power > options.limit_mw:
        print(f"check_power: FAIL {power - options.limit_mw:.2f} mW over the target")
        return 1
    print("check_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
