#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

VT_FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")

# Reference findings after which an x of the RTL may take any value.
DONT_CARE_KINDS = ("x", "undriven", "full_case", "parallel_case")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", help="design description whose files are the RTL")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="view of a black box")
    parser.add_argument("--scan-out", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("sources", nargs="*")
    return parser.parse_args()


def libraries(extra):
    nldm = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    found = []
    for flavour in VT_FLAVOURS:
        found += sorted(glob.glob(f"{nldm}/asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))
    found += [f"{nldm}/{macro}.lib" for macro in MACROS]
    found += [os.path.realpath(view) for view in extra]
    missing = [path for path in found if not os.path.isfile(path)]
    if missing or len(found) < 5 * len(VT_FLAVOURS):
        sys.exit(f"equivalence: libraries missing under {nldm}: {missing}")
    return [os.path.realpath(path) for path in found]


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


# The scan outputs carry the chains in the netlist and a constant in the RTL, so they
# are taken off both sides. The port stays as a wire so that its drivers still load.
def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equivalence: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equivalence: ports {ports} not all in module {top}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port}")
    new_header = text[header.start():header.start(1)] + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()
    threads = int(os.environ.get("THREADS", "6"))
    budget = int(os.environ.get("BUDGET", "300"))
    synth = os.environ.get("SYNTH", "gatesyn")
    equivalence = os.environ.get("EQUIVALENCE", "eqcheck")

    for path in (arguments.netlist, arguments.stages, *arguments.liberty):
        if not os.path.exists(path):
            sys.exit(f"equivalence: {path} is missing")

    # The checker refuses paths through a link and inputs in its own folder.
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs, exist_ok=True)
    for old in ("report.json", "eqcheck.log", "run.log", "trace.vcd"):
        if os.path.exists(os.path.join(out, old)):
            os.remove(os.path.join(out, old))

    sources = list(arguments.sources)
    if arguments.design:
        with open(arguments.design) as stream:
            sources += json.load(stream)["files"]
    if not sources:
        sys.exit("equivalence: no RTL files")
    liberty = libraries(arguments.liberty)

    # REFERENCE
    command = [synth, "ref", "--top", arguments.top, "--threads", str(threads),
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    for path in liberty:
        command += ["--lib", path]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    for port in arguments.scan_out:
        command += ["--remove-port", port]
    if run(command + sources, os.path.join(out, "ref.log")) != 0:
        sys.exit(f"equivalence: the reference was not written, see {out}/ref.log")
    with open(os.path.join(inputs, "findings.txt")) as stream:
        findings = [line.split() for line in stream if line.strip()]
    if any(words[0] == "stop" for words in findings):
        sys.exit(f"equivalence: the reference was refused, see {inputs}/findings.txt")
    dont_care = sorted({" ".join(words) for words in findings if words[0] in DONT_CARE_KINDS})

    # NETLIST
    with open(arguments.netlist) as stream:
        netlist = stream.read()
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(drop_ports(netlist, arguments.top, arguments.scan_out))

    # JOB
    constants = ", ".join(hold.replace("=", ": ") for hold in arguments.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        f"hints: {quoted([os.path.realpath(arguments.stages)])}",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: trace.vcd",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # With several clocks the pulse guard has to be off, so glitches and crossings go unchecked.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # RUN
    for finding in dont_care:
        print(f"equivalence: {arguments.top}: x of the RTL may take any value ({finding})")
    code = run([equivalence, "--config", "job.yaml"], os.path.join(out, "run.log"), cwd=out)
    with open(os.path.join(out, "run.log")) as stream:
        verdicts = [line.split("[eqcheck] ", 1)[-1].rstrip() for line in stream if "Verdict:" in line]
    print(f"equivalence: {arguments.top}: " + (verdicts[-1] if verdicts else f"no verdict, exit {code}"))
    if code == 0 and not verdicts:
        code = 5
    return code


if __name__ == "__main__":
    sys.exit(main())
