#!/usr/bin/env python3
"""Earlier release's RTL with its modules and packages renamed."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DEFAULT_COMMIT = "9539ff7"
DEFAULT_PREFIX = "r22_"

# Design units that can be renamed, and their closing keywords
RENAMED_UNITS = {
    "module": "endmodule",
    "macromodule": "endmodule",
    "package": "endpackage",
    "interface": "endinterface",
}
UNIT_ENDS = set(RENAMED_UNITS.values())

# Declarations whose names would clash between the two copies and are not renamed
REFUSED_KEYWORDS = {"program", "primitive", "config", "checker", "bind", "library"}

# Directives that do not depend on the file set
HARMLESS_DIRECTIVES = {
    "timescale", "default_nettype", "resetall", "celldefine", "endcelldefine",
    "ifdef", "ifndef", "elsif", "else", "endif",
}

TOKEN = re.compile(
    r"""(?P<line_comment>//[^\n]*)
      | (?P<block_comment>/\*.*?\*/)
      | (?P<string>"(?:\\.|[^"\\\n])*")
      | (?P<escaped>\\\S+)
      | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<other>.)""",
    re.VERBOSE | re.DOTALL,
)


class RenameError(Exception):
    pass


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", str(repository), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RenameError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        kind = match.lastgroup
        yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def declared_units(path, text):
    """Names of the design units in a file. Anything at file scope other
    than a renamable unit or a harmless directive is refused, since it would
    be shared by both copies."""
    names = []
    depth = 0
    expect_name = None
    for kind, value, line in tokens(text):
        if kind in ("line_comment", "block_comment") or value.isspace():
            continue
        where = f"{path}:{line}"
        if kind == "directive":
            if value[1:] not in HARMLESS_DIRECTIVES:
                raise RenameError(f"{where}: directive {value} cannot be renamed")
            continue
        if kind == "escaped":
            raise RenameError(f"{where}: escaped identifier {value}")
        if kind == "identifier" and value in REFUSED_KEYWORDS:
            raise RenameError(f"{where}: '{value}' cannot be renamed")
        if expect_name is not None:
            if kind == "identifier" and value in ("automatic", "static"):
                continue
            if kind != "identifier":
                raise RenameError(f"{where}: no name after '{expect_name}'")
            names.append((value, expect_name, line))
            expect_name = None
            continue
        if kind == "identifier" and value in RENAMED_UNITS:
            if depth == 0:
                expect_name = value
            depth += 1
            continue
        if kind == "identifier" and value in UNIT_ENDS:
            depth -= 1
            if depth < 0:
                raise RenameError(f"{where}: '{value}' without its unit")
            continue
        if depth == 0:
            raise RenameError(f"{where}: '{value}' at file scope cannot be renamed")
    if depth != 0 or expect_name is not None:
        raise RenameError(f"{path}: unit not closed")
    return names


def rename(text, names, prefix):
    out = []
    for kind, value, _ in tokens(text):
        if kind == "identifier" and value in names:
            out.append(prefix + value)
        else:
            out.append(value)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path, help="folder for the renamed files")
    parser.add_argument("--commit", default=DEFAULT_COMMIT)
    parser.add_argument("--prefix", default=DEFAULT_PREFIX)
    parser.add_argument("--repository", type=Path, default=Path("."))
    parser.add_argument("--list", type=Path, help="file list to write, one path a line (default OUTPUT/files.f)")
    arguments = parser.parse_args()

    try:
        repository = Path(git(arguments.repository, "rev-parse", "--show-toplevel").strip())
        commit = git(repository, "rev-parse", "--verify", f"{arguments.commit}^{{commit}}").strip()
        design = json.loads(git(repository, "show", f"{commit}:design.json"))
        if design.get("inc"):
            raise RenameError(f"design.json of {arguments.commit} lists include folders, which are not renamed")
        files = design["files"]
        print(f"reference-rtl: {len(files)} files of {commit[:12]} from {repository}")

        # Read every file and collect its units
        sources = {}
        units = {}
        for path in files:
            text = git(repository, "show", f"{commit}:{path}")
            sources[path] = text
            for name, kind, line in declared_units(path, text):
                if name in units:
                    raise RenameError(f"{path}:{line}: {kind} {name} is declared twice")
                if name.startswith(arguments.prefix):
                    raise RenameError(f"{path}:{line}: {kind} {name} already has the prefix")
                units[name] = (kind, path)

        # Refuse a new name that some file already uses
        for path, text in sources.items():
            used = {value for kind, value, _ in tokens(text) if kind == "identifier"}
            taken = sorted(used & {arguments.prefix + name for name in units})
            if taken:
                raise RenameError(f"{path}: {', '.join(taken)} already in use")

        # Rename, and write only what changed so that a build reruns only then
        arguments.output.mkdir(parents=True, exist_ok=True)
        written = []
        changed = 0
        for path, text in sources.items():
            renamed = rename(text, units, arguments.prefix)
            left = [value for kind, value, _ in tokens(renamed) if kind == "identifier" and value in units]
            if left:
                raise RenameError(f"{path}: {left[0]} left unrenamed")
            target = arguments.output / path
            target.parent.mkdir(parents=True, exist_ok=True)
            if not target.exists() or target.read_text() != renamed:
                target.write_text(renamed)
                changed += 1
            written.append(target)

        # Check that every unit was declared again under its new name
        for target in written:
            for name, kind, line in declared_units(target, target.read_text()):
                if not name.startswith(arguments.prefix):
                    raise RenameError(f"{target}:{line}: {kind} {name} kept its name")

        file_list = arguments.list or arguments.output / "files.f"
        listing = "".join(f"{target}\n" for target in written)
        if changed or not file_list.exists() or file_list.read_text() != listing:
            file_list.write_text(listing)
    except (RenameError, KeyError, json.JSONDecodeError) as error:
        print(f"reference-rtl: FAIL: {error}", file=sys.stderr)
        return 1

    modules = sum(1 for kind, _ in units.values() if kind != "package")
    packages = len(units) - modules
    print(f"reference-rtl: renamed {modules} modules and {packages} packages with prefix {arguments.prefix}, "
          f"{changed} files changed")
    print(f"reference-rtl: top {arguments.prefix}{design['top']}, list {file_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
