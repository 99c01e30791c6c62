import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 2.5
RAILS = {"cmm_slice": ["VDD", "VSS"], "sorell_cmm": ["VDD", "VSS", "VDD_PHY"]}
RUNS = {
    "cmm_slice": (os.environ.get("SLICE_SIGNOFF", "build/signoff/cmm_slice"),
                  os.environ.get("SLICE_ODB", "build/cmm_slice/6_final.odb")),
    "sorell_cmm": (os.environ.get("TOP_SIGNOFF", "build/signoff/sorell_cmm"),
                   os.environ.get("TOP_ODB", "build/sorell_cmm/6_final.odb")),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(value):
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def level_drops(level, run, odb):
    """Static drop of each rail in percent of the supply, from the ir items drop/NET."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"missing sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)

    # The drops belong to the database that the run read.
    if not os.path.isfile(odb):
        raise ValueError(f"missing final database {odb}")
    if report.get("inputs", {}).get(odb) != sha256(odb):
        raise ValueError(f"{path} was not run on the current {odb}")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: no drop for {net} ({item.get('text', '')})")
        drops[net] = float(match.group(1))
    missing = [rail for rail in RAILS[level] if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no ir item for {', '.join(missing)}")

    # The check's own figure is the worst rail, which the items must agree with.
    worst = figure(ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct")))
    if worst is None:
        raise ValueError(f"{path}: no figure ir_drop_pct")
    if abs(worst - max(drops.values())) > 1e-3 * max(worst, 1e-3):
        raise ValueError(f"{path}: ir_drop_pct {worst:.5g} is not the worst of the items {drops}")
    return drops


failures = []
found = {}
for level, (run, odb) in RUNS.items():
    try:
        found[level] = level_drops(level, run, odb)
    except (ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        failures.append(f"{level}: {error}")

print(f"{'rail':<9} {'cmm_slice %':>12} {'sorell_cmm %':>13} {'sum %':>8} {'limit %':>8}")
for rail in RAILS["sorell_cmm"]:
    # VDD_PHY feeds only the PHY, which sits at the top.
    in_slice = rail in RAILS["cmm_slice"]
    slice_part = found["cmm_slice"][rail] if in_slice and "cmm_slice" in found else None if in_slice else 0.0
    top_part = found["sorell_cmm"][rail] if "sorell_cmm" in found else None
    shown = ["-" if value is None else f"{value:.3f}" for value in (slice_part, top_part)]
    if not in_slice:
        shown[0] = "n/a"
    total = "-"
    if slice_part is not None and top_part is not None:
        total = f"{slice_part + top_part:.3f}"
        if slice_part + top_part > LIMIT_PCT:
            failures.append(f"{rail}: {total}% summed over both levels, limit {LIMIT_PCT}%")
    print(f"{rail:<9} {shown[0]:>12} {shown[1]:>13} {total:>8} {LIMIT_PCT:>8}")

for failure in failures:
    print(f"  {failure}")
print("IR SUM FAIL" if failures else "IR SUM PASS")
sys.exit(1 if failures else 0)
