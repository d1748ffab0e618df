#!/usr/bin/env python3
"""Usage: trace_summary.py PREFIX.. (each PREFIX names PREFIX.lookups.csv and PREFIX.events.csv)"""

import csv
import sys
from collections import Counter, defaultdict

LOOKUP_COLUMNS = [
    "seq", "tag", "phase", "accept", "alloc", "retire", "result", "status", "probes", "banks",
    "probe_kinds", "probe_launch", "probe_capture", "update_bank", "update_launch",
]
EVENT_COLUMNS = ["clock", "phase", "event", "bank", "detail"]
BANKS = 4
MAX_PROBES = 6


class TraceError(Exception):
    pass


def number(text, where, blank=False):
    if blank and text == "":
        return None
    try:
        return int(text)
    except ValueError:
        raise TraceError(f"{where}: '{text}' is not a number") from None


def numbers(text, count, where):
    values = [number(item, where) for item in text.split()] if text else []
    if len(values) != count:
        raise TraceError(f"{where}: {len(values)} values where the probe count gives {count}")
    return values


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}") from None
    if not text.endswith("\n"):
        raise TraceError(f"{path}: the last line is cut off")
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != columns:
        raise TraceError(f"{path}: the header is not {','.join(columns)}")
    if len(rows) < 2:
        raise TraceError(f"{path}: no data lines")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise TraceError(f"{path}:{line}: {len(row)} fields where {len(columns)} are due")
        yield line, dict(zip(columns, row))


def read_lookups(path):
    lookups = []
    for line, row in read_rows(path, LOOKUP_COLUMNS):
        where = f"{path}:{line}"
        probes = number(row["probes"], where)
        if not 0 <= probes <= MAX_PROBES:
            raise TraceError(f"{where}: {probes} probes")
        lookup = {
            "seq": number(row["seq"], where),
            "phase": row["phase"],
            "accept": number(row["accept"], where),
            "alloc": number(row["alloc"], where, blank=True),
            "retire": number(row["retire"], where, blank=True),
            "result": row["result"],
            "probes": probes,
            "banks": numbers(row["banks"], probes, where),
            "kinds": row["probe_kinds"].split(),
            "launch": numbers(row["probe_launch"], probes, where),
            "capture": numbers(row["probe_capture"], probes, where),
            "update_bank": number(row["update_bank"], where),
        }
        if len(lookup["kinds"]) != probes:
            raise TraceError(f"{where}: probe kinds do not match the probe count")
        if lookup["phase"] == "window" and (lookup["alloc"] is None or lookup["retire"] is None):
            raise TraceError(f"{where}: a window lookup without allocation or retire")
        lookups.append(lookup)
    return lookups


def read_events(path):
    events = []
    for line, row in read_rows(path, EVENT_COLUMNS):
        where = f"{path}:{line}"
        events.append({
            "clock": number(row["clock"], where),
            "phase": row["phase"],
            "event": row["event"],
            "bank": number(row["bank"], where),
            "detail": row["detail"],
        })
    return events


def share(counts):
    total = sum(counts)
    return " ".join(f"{100.0 * c / total:.1f}" for c in counts) if total else "none"


def summarize(prefix):
    lookups = read_lookups(prefix + ".lookups.csv")
    events = read_events(prefix + ".events.csv")

    # WINDOW
    ingress = {e["clock"]: e["event"] for e in events if e["event"].startswith("ingress_")}
    window_clocks = sorted(e["clock"] for e in events if e["event"].startswith("ingress_") and e["phase"] == "window")
    if not window_clocks or window_clocks != list(range(len(window_clocks))):
        raise TraceError(f"{prefix}: the window's clocks are not one ingress line each from clock 0")
    length = len(window_clocks)
    window = [l for l in lookups if l["phase"] == "window"]
    stalls = [c for c in window_clocks if ingress[c] != "ingress_accept"]
    print(f"== {prefix}")
    print(f"window: {length} clocks, {len(window)} lookups, {len(window) * 1000 // length} lookups per kclk")
    print(f"stall clocks: {len(stalls)} ({Counter(ingress[c] for c in stalls).most_common()}): "
          + " ".join(str(c) for c in stalls))

    # MIX
    mix = Counter(l["probes"] for l in window)
    mean = sum(l["probes"] for l in window) / len(window)
    print(f"probes a lookup: mean {mean:.4f}, histogram " + " ".join(f"{n}:{mix[n]}" for n in range(MAX_PROBES + 1)))
    updates = [l for l in window if l["update_bank"] >= 0]
    print(f"(*,G) updates: {len(updates)} of {len(window)} lookups ({100.0 * len(updates) / len(window):.1f}%)")
    bank_probes = [sum(l["banks"].count(b) for l in window) for b in range(BANKS)]
    bank_updates = [sum(1 for l in updates if l["update_bank"] == b) for b in range(BANKS)]
    print(f"bank probes {bank_probes} (percent {share(bank_probes)}), updates {bank_updates} "
          f"(percent {share(bank_updates)})")

    # BANK TRAFFIC IN THE WINDOW
    inside = [e for e in events if e["phase"] == "window"]
    config = defaultdict(Counter)
    for e in inside:
        if e["event"].startswith("cfg_"):
            config[e["bank"]][e["event"][4:]] += 1
    print("configuration accesses: " + "; ".join(
        f"bank {b} " + (", ".join(f"{n} {k}" for k, n in sorted(config[b].items())) or "none") for b in range(BANKS)))
    for name in ("no_credit", "aging_hold", "retire_wait", "hold"):
        counts = Counter(e["bank"] if e["bank"] >= 0 else e["detail"] for e in inside if e["event"] == name)
        print(f"{name}: {sum(counts.values())} clocks" + ("" if not counts else ", by bank or cause " + ", ".join(
            f"{b}:{n}" for b, n in sorted(counts.items(), key=str))))

    # PROBE TIMING
    # Extra clocks are those above the fastest launch to response at each bank and the fastest step
    # from a capture to the next launch, so they count the bank queueing and the issue waits of a lookup.
    round_trip = defaultdict(list)
    steps = []
    for l in window:
        for p in range(l["probes"]):
            round_trip[l["banks"][p]].append(l["capture"][p] - l["launch"][p])
        steps += [l["launch"][p + 1] - l["capture"][p] for p in range(l["probes"] - 1)]
    fastest = {b: min(v) for b, v in round_trip.items()}
    fastest_step = min(steps) if steps else 0
    print("launch to response at the head by bank, fastest and mean: " + ", ".join(
        f"{b}: {fastest[b]} {sum(v) / len(v):.2f}" for b, v in sorted(round_trip.items())))

    def resolve(l):
        return l["capture"][-1] - l["alloc"] if l["probes"] else 0

    def extra(l):
        queue = sum(l["capture"][p] - l["launch"][p] - fastest[l["banks"][p]] for p in range(l["probes"]))
        issue = sum(l["launch"][p + 1] - l["capture"][p] - fastest_step for p in range(l["probes"] - 1))
        return queue, issue

    for n in range(1, MAX_PROBES + 1):
        times = [resolve(l) for l in window if l["probes"] == n]
        if times:
            print(f"allocation to last capture, {n} probes: mean {sum(times) / len(times):.1f}, max {max(times)}")

    # OLDEST LOOKUP AT EACH STALL
    # A retire returns its ingress credit two clocks before the acceptance that it allows, so the
    # cause of a stall is read two clocks earlier.
    retires = {l["retire"] for l in lookups if l["retire"] is not None}
    held = {e["clock"]: e["detail"] + (f" bank {e['bank']}" if e["bank"] >= 0 else "")
            for e in events if e["event"] == "retire_wait"}

    def cause(clock):
        if clock - 2 in retires:
            return "retired"
        return held.get(clock - 2, "unresolved")

    causes = Counter(cause(c) for c in stalls)
    print("stall causes two clocks before: " + (", ".join(f"{k} {n}" for k, n in sorted(causes.items())) or "none"))
    print("stall clock, cause, oldest lookup in flight: seq, probes, banks, age from acceptance, clocks to its retire, "
          "allocation to last capture, extra clocks in bank queues and at issue")
    for clock in stalls:
        flight = [l for l in lookups if l["alloc"] is not None and l["alloc"] <= clock
                  and (l["retire"] is None or l["retire"] > clock)]
        if not flight:
            print(f"  {clock}: none in flight")
            continue
        oldest = min(flight, key=lambda l: l["seq"])
        to_retire = "" if oldest["retire"] is None else oldest["retire"] - clock
        queue, issue = extra(oldest) if oldest["phase"] == "window" else ("", "")
        print(f"  {clock}: {cause(clock)}, {oldest['seq']}, {oldest['probes']}, {' '.join(map(str, oldest['banks']))}, "
              f"{clock - oldest['accept']}, {to_retire}, {resolve(oldest)}, {queue}, {issue} ({len(flight)} in flight)")


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        for prefix in sys.argv[1:]:
            summarize(prefix)
    except TraceError as error:
        print(f"ERROR trace_summary: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
