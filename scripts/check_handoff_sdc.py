#!/usr/bin/env python3
"""Check that a delivered SDC stands alone: no command that reads a file or defines a proc, no
path of this machine, and a clean read in a plain timer session that sees neither the sign-off
command's folder nor the project."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

# Tcl that reaches outside the file, and the port budget helpers that only the sign-off folder defines
FORBIDDEN = ("source", "proc", "exec", "open", "glob", "file", "package", "load", "read_sdc", "include",
             "cd", "at_mean_arrival", "mean_clock_arrival")
COMMAND = re.compile(r"(?:^|[;\[]|\{\s)\s*(%s)\b" % "|".join(FORBIDDEN))
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"'])(/[A-Za-z][\w.-]*/[\w./-]+)")
ENVIRONMENT = re.compile(r"\benv\(")


def static_faults(path):
    faults = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in ((COMMAND, "command"), (ABSOLUTE_PATH, "path"), (ENVIRONMENT, "environment")):
            match = pattern.search(line)
            if match:
                faults.append(f"line {number}: {what} '{match.group(1) if match.groups() else match.group(0)}'")
    return faults


def hidden_folders(extra):
    """The sign-off folder, the project and its build folder, which the session must not see."""
    root = pathlib.Path(__file__).resolve().parent.parent
    folders = {"/opt/signoff", str(root), str((root / "build").resolve()), "/work"}
    folders.update(str(pathlib.Path(folder).resolve()) for folder in extra)
    # A folder inside another hidden one is hidden with it, and could not be mounted over once its
    # parent is (a clean clone whose build/ is a plain folder).
    kept = []
    for folder in sorted(folder for folder in folders if os.path.isdir(folder)):
        if not any(folder.startswith(parent.rstrip("/") + "/") for parent in kept):
            kept.append(folder)
    return kept


def load(args):
    """Copy the delivered files to a folder of their own and read them in a plain sta session."""
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_", dir="/tmp") as folder:
        folder = pathlib.Path(folder)
        libraries = []
        for lib in args.lib:
            if lib.startswith(("/opt/signoff",)):
                sys.exit(f"{lib}: a library from the sign-off folder")
            if args.copy_lib and lib in args.copy_lib:
                shutil.copy(lib, folder / pathlib.Path(lib).name)
                libraries.append(pathlib.Path(lib).name)
            else:
                libraries.append(lib)
        (folder / "libraries.txt").write_text("\n".join(libraries) + "\n")
        shutil.copy(args.netlist, folder / "netlist.v")
        shutil.copy(args.sdc, folder / "constraints.sdc")
        shutil.copy(args.script, folder / "load.tcl")
        mounts = " && ".join(f"mount -t tmpfs none '{hidden}'" for hidden in hidden_folders(args.hide))
        command = (f"{mounts} && cd '{folder}' && test ! -e /opt/signoff/sdc.tcl && "
                   f"CHECK_NETLIST=netlist.v CHECK_TOP={args.top} CHECK_SDC=constraints.sdc "
                   f"sta -no_init -threads 1 -exit load.tcl")
        result = subprocess.run(["unshare", "-m", "sh", "-c", command], capture_output=True, text=True,
                                timeout=args.timeout)
        return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", action="extend", required=True, help="Liberty files, cells first")
    parser.add_argument("--copy-lib", nargs="+", action="extend", default=[],
                        help="Liberty files of this delivery, copied beside the netlist")
    parser.add_argument("--script", required=True, help="the session's Tcl (flow/handoff/sdc_load.tcl)")
    parser.add_argument("--hide", nargs="*", default=[], help="further folders that the session must not see")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    failed = []
    faults = static_faults(args.sdc)
    for fault in faults[:20]:
        print(f"FAIL  {args.sdc} {fault}")
    if faults:
        failed.append(f"{len(faults)} lines reach outside the file")

    status, text = load(args)
    pathlib.Path(args.log).write_text(text)
    lines = text.splitlines()
    if "reading constraints" not in lines or "constraints read" not in lines:
        failed.append(f"the session stopped before the constraints were read (exit {status})")
        messages = [line for line in lines if "Error" in line or "error" in line][:10]
    else:
        during = lines[lines.index("reading constraints") + 1:lines.index("constraints read")]
        messages = [line for line in during if line.strip()]
        if messages:
            failed.append(f"{len(messages)} messages while the constraints were read")
    if status != 0:
        failed.append(f"the session ended with exit {status}")
    for message in messages[:10]:
        print(f"      {message}")
    clocks = [line for line in lines if line.startswith("clocks: ")]
    if clocks and clocks[0] == "clocks: 0":
        failed.append("no clock defined")

    if failed:
        print(f"FAIL  {args.sdc}: " + "; ".join(failed) + f" (log {args.log})")
        sys.exit(1)
    print(f"PASS  {args.sdc}: {clocks[0] if clocks else ''}, read with no message in a session without "
          f"{', '.join(hidden_folders(args.hide))}")


if __name__ == "__main__":
    main()
