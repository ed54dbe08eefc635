"""Flow settings of the common file and one level, read as make reads them."""
import os
import re
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
LINE = re.compile(r"^\s*([A-Z0-9_]+)\s*=\s*(.*?)\s*$")
REFERENCE = re.compile(r"\$\(([A-Z0-9_]+)\)")


def read_file(path, settings, environ=os.environ):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line)
        if not match:
            continue
        name, value = match.groups()
        value = REFERENCE.sub(lambda ref: found.get(ref.group(1), settings.get(ref.group(1), environ.get(ref.group(1), ""))), value)
        found[name] = environ.get(name, value)
    return found


def load(level, environ=os.environ):
    settings = {}
    for path in (FLOW_DIR / "settings" / "common.mk", FLOW_DIR / "settings" / f"{level}.mk"):
        settings.update(read_file(path, settings, environ))
    return settings


def numbers(text):
    return [float(word) for word in text.split()]
