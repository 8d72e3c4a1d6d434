# Spoiled copies of a sign-off run for the power trace

import json
import re
import shutil
import sys
from pathlib import Path


def linked_copy(good, bad, real=()):
    """Link every entry of the good run, with the folders in real made anew"""
    if bad.exists():
        shutil.rmtree(bad)
    bad.mkdir(parents=True)
    for entry in good.iterdir():
        if entry.name in real:
            (bad / entry.name).mkdir()
            for inner in entry.iterdir():
                (bad / entry.name / inner.name).symlink_to(inner.resolve())
        else:
            (bad / entry.name).symlink_to(entry.resolve())


def replace_file(path, text):
    path.unlink()
    path.write_text(text)


good = Path(sys.argv[1]).resolve()
tests = Path(sys.argv[2])
for name in ("report.json", "power/power.tcl", "power/instances.tsv"):
    if not (good / name).is_file():
        sys.exit(f"spoil: {good / name} is missing")

# Drop the power check from the report
bad = tests / "no_power_section"
linked_copy(good, bad)
report = json.loads((good / "report.json").read_text())
del report["checks"]["power"]
report.setdefault("not_run", []).append("power")
replace_file(bad / "report.json", json.dumps(report, indent=1))
print(f"spoil: {bad} has no power check in report.json")

# Drop the macro rows from the instance table
bad = tests / "no_macro_rows"
linked_copy(good, bad, real=("power",))
rows = (good / "power" / "instances.tsv").read_text().splitlines(keepends=True)
kept = [row for row in rows if "\tRM_IHPSG13" not in row]
replace_file(bad / "power" / "instances.tsv", "".join(kept))
print(f"spoil: {bad} has {len(rows) - len(kept)} macro rows less in power/instances.tsv")

# Take the read state out of the clock pin's energies of the first macro Liberty
bad = tests / "no_read_energy"
linked_copy(good, bad, real=("power",))
script = (good / "power" / "power.tcl").read_text()
libraries = re.findall(r'"([^"]*macro0\.lib)"', script)
if not libraries:
    sys.exit("spoil: power.tcl reads no macro0.lib")
text = Path(libraries[0]).read_text()
read_state = (r'internal_power\(\)\s*\{\s*when\s*:\s*"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN";\s*'
              r'rise_power\([^)]*\)\s*\{[^}]*\}\s*fall_power\([^)]*\)\s*\{[^}]*\}\s*\}')
spoiled, count = re.subn(read_state, "", text, count=1)
if count != 1:
    sys.exit("spoil: no read state on A_CLK in macro0.lib")
replace_file(bad / "power" / "macro0.lib", spoiled)
replace_file(bad / "power" / "power.tcl", script.replace(libraries[0], str((bad / "power" / "macro0.lib").resolve())))
print(f"spoil: {bad} reads a macro0.lib without the read energy on A_CLK")
