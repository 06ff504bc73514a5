import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="IR limit, power corner, macro power and supply sources of a level, one per line")
    parser.add_argument("limits", help="the level's signoff/NAME.limits.toml")
    parser.add_argument("--config", help="the level's signoff/NAME.toml, for its supply sources")
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as text:
            limits = tomllib.load(text)
        config = {}
        if arguments.config:
            with open(arguments.config, "rb") as text:
                config = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"error {error}")
        return 1

    power = limits.get("power", {})
    limit = limits.get("limits", {}).get("ir_drop_pct")
    corner = power.get("corner")
    if not isinstance(limit, (int, float)) or not isinstance(corner, str):
        print(f"error {arguments.limits} gives no [limits] ir_drop_pct or no [power] corner")
        return 1
    print(f"limit {limit}")
    print(f"corner {corner}")
    for macro, milliwatts in power.get("macro_mw", {}).items():
        print(f"macro {macro} {milliwatts}")

    # Feed points: layer, x and y in um
    for net, points in config.get("power", {}).get("sources", {}).items():
        for point in points:
            if len(point) != 3:
                print(f"error {arguments.config}: source {point} of {net} is not [layer, x, y]")
                return 1
            layer, x, y = point
            print(f"source {net} {layer} {x} {y}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
