#!/usr/bin/env python3
# Mode constraints of a configuration against a reference

import argparse
import sys
import tomllib


def modes(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    return {mode["name"]: mode.get("sdc", []) for mode in configuration.get("mode", [])}


def main():
    parser = argparse.ArgumentParser(description="Check that a sign-off configuration times its modes with "
                                                 "the reference configuration's constraints.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout-sdc", required=True, help="functional constraints that the layout is built with")
    arguments = parser.parse_args()
    try:
        wanted = modes(arguments.reference)
        found = modes(arguments.config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("constraints-check: FAIL, %s" % error)
        return 1
    problems = []
    if not wanted:
        problems.append("%s names no mode" % arguments.reference)
    for name in sorted(set(wanted) | set(found)):
        if wanted.get(name) != found.get(name):
            problems.append("mode %s takes %s, not %s" % (name, found.get(name), wanted.get(name)))
    if wanted.get("func") and [arguments.layout_sdc] != wanted["func"]:
        problems.append("the layout is built with %s, not %s" % (arguments.layout_sdc, wanted["func"]))
    if problems:
        print("constraints-check: FAIL, %s: %s" % (arguments.config, "; ".join(problems)))
        return 1
    print("constraints-check: PASS, %s times %s with the constraints of %s" % (
        arguments.config, " and ".join(sorted(found)), arguments.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
