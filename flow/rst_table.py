import re


class TableError(Exception):
    pass


# rows of the list-table whose directive starts text, each a list of cells
def list_table_rows(text):
    lines = text.split("\n")
    if not lines[0].startswith(".. list-table::"):
        raise TableError("no list-table directive at: " + lines[0].strip())
    rows = []
    for line in lines[1:]:
        if line and not line.startswith(" "):
            break
        if not line.strip() or (not rows and line.startswith("   :")):
            continue
        if line.startswith("   * - ") or line == "   * -":
            rows.append([line[len("   * - "):]])
        elif (line.startswith("     - ") or line == "     -") and rows:
            rows[-1].append(line[len("     - "):])
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            raise TableError("unparsed line in a list-table: " + line.strip())
    return rows


# rows of the list-table with this title, or None when the text has none
def titled_rows(text, title):
    match = re.search(r"^\.\. list-table:: %s\n" % re.escape(title), text, re.M)
    return None if match is None else list_table_rows(text[match.start():])
