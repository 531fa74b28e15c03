import re

from power_breakdown import Failure, read_text

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES"}
SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}


# statements of a DEF file as (section, text), every one checked against the
# sections and simple statements that the file may hold
def statements(path):
    text = read_text(path)
    state = {"section": None, "declared": None, "count": 0, "finished": False}

    def fail(offset, message):
        raise Failure(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    # END lines carry no semicolon, so they lead the next statement's text
    def close(chunk, offset):
        while True:
            ending = re.match(r"\s*END\s+(\w+)\s*", chunk)
            if not ending:
                return chunk, offset
            name = ending.group(1)
            if state["finished"]:
                fail(offset, "text after END DESIGN")
            if name == "DESIGN":
                if state["section"] is not None:
                    fail(offset, f"END DESIGN inside {state['section']}")
                state["finished"] = True
            elif name != state["section"]:
                fail(offset, f"END {name} outside its section")
            else:
                if state["declared"] is not None and state["count"] != state["declared"]:
                    fail(offset, f"{name} declares {state['declared']} entries and holds {state['count']}")
                state["section"] = None
            offset += ending.end()
            chunk = chunk[ending.end():]

    position = 0
    for match in re.finditer(r"[^;]*;", text):
        position = match.end()
        chunk, offset = close(match.group()[:-1], match.start())
        statement = chunk.strip()
        offset += len(chunk) - len(chunk.lstrip())
        if state["finished"]:
            fail(offset, f"text after END DESIGN: {statement[:80]}")
        words = statement.split(None, 2)
        if not words:
            fail(offset, "empty statement")
        section = state["section"]
        if section is None:
            if words[0] in SECTIONS:
                state["section"] = words[0]
                state["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                state["count"] = 0
                continue
            if words[0] not in SIMPLE:
                fail(offset, f"unparsed line: {statement[:80]}")
            yield "", statement
            continue
        if not statement.startswith("- ") and section != "PROPERTYDEFINITIONS":
            fail(offset, f"unparsed line in {section}: {statement[:80]}")
        state["count"] += 1
        yield section, statement
    rest, offset = close(text[position:], position)
    if rest.strip():
        fail(offset, f"unparsed line: {rest.strip()[:80]}")
    if not state["finished"]:
        raise Failure(f"{path}: no END DESIGN")


def unescape(name):
    return name.replace("\\", "")
