import hashlib
import json
import sys
from pathlib import Path

run, odb, corner = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]


def refuse(reason):
    print(f"extracted,{reason}")
    sys.exit(1)


spef = run / "parasitics" / f"{corner}.spef"
if not spef.is_file():
    refuse(f"no {corner}.spef in {run}")
try:
    report = json.loads((run / "report.json").read_text())
except (OSError, ValueError) as error:
    refuse(f"unreadable report.json in {run} ({error})")

digest = hashlib.sha256()
with odb.open("rb") as stream:
    for chunk in iter(lambda: stream.read(1 << 20), b""):
        digest.update(chunk)
judged = [name for name, value in report.get("inputs", {}).items() if value == digest.hexdigest()]
if not judged:
    refuse(f"the run in {run} judged another database")
print(f"signoff,{run} judged {judged[0]} ({report.get('verdict')})")
