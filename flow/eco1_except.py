#!/usr/bin/env python3
"""Frozen exceptions of the ECO's sign-off configuration"""

import argparse
import re
import sys

BEGIN = "# begin of the exceptions written by flow/eco1_except.py from the ECO stage; do not edit by hand"
END = "# end of the exceptions"


def main():
    parser = argparse.ArgumentParser(description="Write or check the [frozen] except list of the ECO.")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--patch", required=True, help="patch file of the ECO stage")
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed")
    parser.add_argument("--check", action="store_true", help="fail where the configuration differs")
    args = parser.parse_args()

    registers = []
    for line in open(args.patch):
        match = re.match(r"register \{(.*)\} ", line)
        if match:
            registers.append(match.group(1))
    prefixes = sorted({re.sub(r"\[.*$", "", name) for name in registers})
    removed = sorted(line.strip() for line in open(args.removed) if line.strip())
    if any(set(name) & set("[]*?") for name in removed):
        sys.exit("eco1_except: a removed cell has a name that a pattern cannot hold")

    # Name the new flops by their registers, and the removed cells one by one
    patterns = [prefix + "*" for prefix in prefixes] + removed
    block = [BEGIN, "except = ["]
    block += [f'    "{pattern}",' for pattern in patterns]
    if removed:
        gone = (f"and the {len(removed)} gates, repair buffers and diodes of the old read path that the patch left "
                "dead are removed")
    else:
        gone = "and the patch removes no cell"
    block += ["]", f'reason = "the {len(registers)} LIST_INFO flops are new sinks of the clock tree, {gone}"', END]

    text = open(args.config).read()
    found = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, flags=re.S)
    if not found:
        sys.exit(f"eco1_except: no exceptions block in {args.config}")
    if args.check:
        if found.group(0) != "\n".join(block):
            print(f"eco1_except: {args.config} does not list the {len(removed)} removed cells and "
                  f"{len(registers)} new flops of this run; run make eco1-except and commit it")
            sys.exit(1)
        print(f"eco1_except: {args.config} lists the {len(removed)} removed cells and {len(prefixes)} flop patterns")
        return
    with open(args.config, "w") as out:
        out.write(text[:found.start()] + "\n".join(block) + text[found.end():])
    print(f"eco1_except: wrote {len(patterns)} exceptions into {args.config}")


if __name__ == "__main__":
    main()
