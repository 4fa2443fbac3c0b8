#!/usr/bin/env python3
"""Write a copy of a partition's DEF with every second standard cell taken out, for the utilization check to catch."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    statements = [statement for statement in match.group(1).split(";") if statement.strip()]
    kept = []
    dropped = 0
    for statement in statements:
        master = statement.split()[2]
        if master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL"):
            if not master.startswith("TAPCELL") and (dropped + len(kept)) % 2:
                dropped += 1
                continue
        kept.append(statement)
    section = f"COMPONENTS {len(kept)} ;\n" + "".join(statement + ";" for statement in kept) + "\n"
    text = text[:match.start()] + section + text[match.end(1):]
    pathlib.Path(args.out).write_text(text)
    print(f"{args.out}: {dropped} of {len(statements)} components taken out")


if __name__ == "__main__":
    main()
