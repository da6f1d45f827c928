# ---------------------------------------------------------------------------
# def_sections.py  Statements of one section of a DEF file
# ---------------------------------------------------------------------------
import re


class DefError(Exception):
    pass


def section(text, keyword, path):
    start = re.search(rf"^\s*{keyword} (\d+) ;", text, re.M)
    end = re.search(rf"^\s*END {keyword}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise DefError(f"{path}: no {keyword} section")
    statements = [s.strip() for s in text[start.end():end.start()].split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(start.group(1)):
        raise DefError(f"{path}: {keyword} declares {start.group(1)}, holds {len(statements)}")
    return statements
