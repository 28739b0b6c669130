#!/usr/bin/env python3
"""The ECO's limits against the base's: check_eco_limits.py BASE ECO

Every limit of the base must stand in the ECO's file unchanged, except the
functional period of core_clk, which must be the second stepping's, and the
power goal, which scales with the clock and is rounded to 0.1 mW.
"""
import sys
import tomllib

ECO_PERIOD = 6.868132

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_eco_limits.py BASE.limits.toml ECO.limits.toml")
    try:
        base = tomllib.load(open(sys.argv[1], "rb"))
        eco = tomllib.load(open(sys.argv[2], "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"eco limits: FAIL {error}")

    periods = [clock for clock in eco.get("timing", {}).get("clock", [])
               if clock.get("name") == "core_clk" and clock.get("modes") == ["func"]]
    if len(periods) != 1:
        sys.exit("eco limits: FAIL the ECO's file has no single functional core_clk entry")
    if periods[0].get("period_ns") != ECO_PERIOD:
        sys.exit(f"eco limits: FAIL core_clk period {periods[0].get('period_ns')} ns, not {ECO_PERIOD}")

    # With the base's period put back, the two files must hold the same limits.
    base_periods = [clock for clock in base.get("timing", {}).get("clock", [])
                    if clock.get("name") == "core_clk" and clock.get("modes") == ["func"]]
    if len(base_periods) != 1:
        sys.exit("eco limits: FAIL the base's file has no single functional core_clk entry")
    periods[0]["period_ns"] = base_periods[0]["period_ns"]

    # Power at the workload scales with the clock.
    scale = base_periods[0]["period_ns"] / ECO_PERIOD
    base_power = [goal for goal in base.get("goal", []) if goal.get("figure") == "power_mw"]
    eco_power = [goal for goal in eco.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(base_power) != len(eco_power) or len(base_power) > 1:
        sys.exit("eco limits: FAIL the power goals of the two files do not pair")
    for base_goal, eco_goal in zip(base_power, eco_power):
        due = round(base_goal["max"] * scale, 1)
        if eco_goal.get("max") != due:
            sys.exit(f"eco limits: FAIL power goal {eco_goal.get('max')} mW, not {due} ({base_goal['max']} mW at the base's clock)")
        eco_goal["max"] = base_goal["max"]

    if eco != base:
        keys = sorted(set(base) | set(eco))
        differ = [key for key in keys if base.get(key) != eco.get(key)]
        sys.exit(f"eco limits: FAIL the ECO's limits differ from the base's in {', '.join(differ)}")
    print(f"eco limits: passed, the base's limits with core_clk at {ECO_PERIOD} ns and power scaled by {scale:.4f}")

if __name__ == "__main__":
    main()
