#!/usr/bin/env python3
"""Commands of the layout scripts against OpenROAD's"""

# Every command that the scripts call must be one of OpenROAD's, a proc of the scripts or of the constraint helper,
# or a proc of the layout hooks, which hold the layout tool's own commands. A command named by a variable, such as an
# odb object's method, can't be known before the run and is only counted.

import argparse
import bisect
import os
import subprocess
import sys
import tempfile

# Commands that must be in any OpenROAD's list, or the list is taken as broken
SENTINELS = ["::read_def", "::read_liberty", "::report_checks", "::global_route", "::sta::worst_slack", "::set"]

LIST_COMMANDS = r"""
proc walk_namespace {namespace} {
  set names [info commands ${namespace}::*]
  foreach child [namespace children $namespace] {
    lappend names {*}[walk_namespace $child]
  }
  return $names
}

proc write_names {handle label} {
  puts $handle "# $label"
  foreach name [lsort -unique [concat [walk_namespace ::] [lmap name [array names ::auto_index] {
      expr {[string match ::* $name] ? $name : "::$name"}}]]] {
    puts $handle $name
  }
}

set handle [open $::env(TOOL_COMMANDS_OUT) w]
write_names $handle openroad
foreach helper $::env(TOOL_COMMANDS_HELPERS) {
  source $helper
}
write_names $handle helpers
close $handle
"""


class ParseError(Exception):
    pass


class Word:
    def __init__(self, parser, kind, start, end, line, expand):
        self.parser = parser
        self.kind = kind
        self.start = start
        self.end = end
        self.line = line
        self.expand = expand
        self.subs = []
        self.dynamic = False

    @property
    def text(self):
        return self.parser.text[self.start:self.end]

    def literal(self):
        """Value of the word, or None where it holds a substitution"""
        if self.expand:
            return None
        if self.kind == "brace":
            return self.text
        if self.dynamic:
            return None
        out = []
        text = self.text
        i = 0
        while i < len(text):
            if text[i] == "\\" and i + 1 < len(text):
                i += 1
            out.append(text[i])
            i += 1
        return "".join(out)


class Command:
    def __init__(self, words):
        self.words = words


class Parser:
    """Tcl's word and command rules, over one text whose first line is first_line"""

    def __init__(self, text, path, first_line=1):
        self.text = text
        self.path = path
        self.first_line = first_line
        self.newlines = [i for i, c in enumerate(text) if c == "\n"]

    def line_of(self, index):
        return self.first_line + bisect.bisect_left(self.newlines, index)

    def fail(self, index, message):
        raise ParseError(f"{self.path}:{self.line_of(index)}: {message}")

    def match_brace(self, i, end):
        depth = 0
        text = self.text
        start = i
        while i < end:
            c = text[i]
            if c == "\\":
                i += 2
                continue
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
                if depth == 0:
                    return i
            i += 1
        self.fail(start, "missing close-brace")

    def skip_variable(self, i, end):
        if i + 1 < end and self.text[i + 1] == "{":
            close = self.text.find("}", i + 2, end)
            if close < 0:
                self.fail(i, "missing close-brace of a variable name")
            return close + 1
        return i + 1

    def scan_substitutions(self, word, i, end, quoted, bracket):
        """Scan a bare or quoted word from i, collecting its [ ] commands; return the index after the word"""
        text = self.text
        while i < end:
            c = text[i]
            if c == "\\":
                if not quoted and i + 1 < end and text[i + 1] == "\n":
                    return i
                i += 2
                continue
            if c == "[":
                commands, i = self.parse_script(i + 1, end, bracket=True)
                word.subs.extend(commands)
                word.dynamic = True
                continue
            if c == "$":
                word.dynamic = True
                i = self.skip_variable(i, end)
                continue
            if quoted and c == '"':
                return i
            if not quoted and (c in " \t\n\r;" or (bracket and c == "]")):
                return i
            i += 1
        if quoted:
            self.fail(end, "missing close-quote")
        return i

    def at_separator(self, i, end, bracket):
        if i >= end:
            return True
        c = self.text[i]
        return c in " \t\n\r;" or (bracket and c == "]") or (c == "\\" and self.text.startswith("\\\n", i))

    def parse_word(self, i, end, bracket):
        text = self.text
        expand = False
        if text.startswith("{*}", i) and not self.at_separator(i + 3, end, bracket):
            expand = True
            i += 3
        line = self.line_of(i)
        if text[i] == "{":
            close = self.match_brace(i, end)
            if not self.at_separator(close + 1, end, bracket):
                self.fail(close, "extra characters after close-brace")
            return Word(self, "brace", i + 1, close, line, expand), close + 1
        if text[i] == '"':
            word = Word(self, "quote", i + 1, None, line, expand)
            close = self.scan_substitutions(word, i + 1, end, True, bracket)
            word.end = close
            if not self.at_separator(close + 1, end, bracket):
                self.fail(close, "extra characters after close-quote")
            return word, close + 1
        word = Word(self, "bare", i, None, line, expand)
        word.end = self.scan_substitutions(word, i, end, False, bracket)
        return word, word.end

    def parse_command(self, i, end, bracket):
        words = []
        text = self.text
        while True:
            while i < end:
                if text[i] in " \t\r":
                    i += 1
                elif text.startswith("\\\n", i):
                    i += 2
                else:
                    break
            if i >= end or text[i] in "\n;" or (bracket and text[i] == "]"):
                return Command(words), i
            word, i = self.parse_word(i, end, bracket)
            words.append(word)

    def parse_script(self, i=0, end=None, bracket=False):
        """Commands from i up to end, or up to the ] that closes a substitution; return them and the next index"""
        if end is None:
            end = len(self.text)
        text = self.text
        commands = []
        while True:
            while i < end:
                if text[i] in " \t\r\n;":
                    i += 1
                elif text.startswith("\\\n", i):
                    i += 2
                else:
                    break
            if i >= end:
                if bracket:
                    self.fail(i, "missing close-bracket")
                return commands, i
            if bracket and text[i] == "]":
                return commands, i + 1
            if text[i] == "#":
                while i < end and text[i] != "\n":
                    i += 2 if text[i] == "\\" else 1
                continue
            command, i = self.parse_command(i, end, bracket)
            if command.words:
                commands.append(command)

    def scan_expression(self, start, end):
        """Commands in the [ ] substitutions of a braced expression"""
        text = self.text
        commands = []
        i = start
        while i < end:
            c = text[i]
            if c == "\\":
                i += 2
            elif c == "{":
                i = self.match_brace(i, end) + 1
            elif c == "[":
                found, i = self.parse_script(i + 1, end, bracket=True)
                commands.extend(found)
            elif c == '"':
                word = Word(self, "quote", i + 1, None, self.line_of(i), False)
                i = self.scan_substitutions(word, i + 1, end, True, False) + 1
                commands.extend(word.subs)
            elif c == "$":
                i = self.skip_variable(i, end)
            else:
                i += 1
        return commands


def qualify(namespace, name):
    if name.startswith("::"):
        return name
    return f"::{name}" if namespace == "::" else f"{namespace}::{name}"


def namespace_of(qualified):
    head = qualified.rsplit("::", 1)[0]
    return head or "::"


class Scan:
    """Calls and definitions of every script"""

    def __init__(self):
        self.calls = []
        self.defined = {}
        self.dynamic = 0

    def script_word(self, word, namespace):
        """Walk a word that a command runs as a script"""
        if word.kind == "brace" and not word.expand:
            commands, _ = word.parser.parse_script(word.start, word.end)
            self.walk(commands, namespace)
            return
        if word.kind == "bare" and len(word.subs) == 1 and word.text.startswith("[") and word.text.endswith("]"):
            self.script_substitution(word.subs[0], namespace)
            return
        literal = word.literal()
        if literal is not None:
            self.walk(Parser(literal, word.parser.path, word.line).parse_script()[0], namespace)
            return
        self.dynamic += 1

    def script_substitution(self, command, namespace):
        """[list CMD ...] runs CMD, and [string map PAIRS {TEMPLATE}] runs the template with its keys put in"""
        names = [word.literal() for word in command.words]
        if names[0] == "list" and len(command.words) > 1:
            self.call(command.words[1], namespace)
            return
        if names[:2] == ["string", "map"] and len(command.words) == 4 and command.words[3].kind == "brace":
            pairs = self.map_pairs(command.words[2])
            if pairs is None:
                self.dynamic += 1
                return
            template = command.words[3]
            text = template.text
            for key, value in pairs:
                text = text.replace(key, value)
            self.walk(Parser(text, template.parser.path, template.line).parse_script()[0], namespace)
            return
        self.dynamic += 1

    @staticmethod
    def map_pairs(word):
        """Key and value pairs of a string map, a value that comes from a variable standing as ${value}"""
        if word.kind == "brace":
            words = [item for command in word.parser.parse_script(word.start, word.end)[0] for item in command.words]
        elif word.kind == "bare" and len(word.subs) == 1 and word.subs[0].words[0].literal() == "list":
            words = word.subs[0].words[1:]
        else:
            return None
        if len(words) % 2:
            return None
        pairs = []
        for key, value in zip(words[0::2], words[1::2]):
            if key.literal() is None:
                return None
            literal = value.literal()
            pairs.append((key.literal(), "${value}" if literal is None else literal))
        return pairs

    def call(self, word, namespace):
        name = word.literal()
        if name is None or name == "":
            self.dynamic += 1
            return None
        self.calls.append((name, namespace, word.parser.path, word.line))
        return name

    def define(self, name, namespace, word):
        self.defined.setdefault(qualify(namespace, name), f"{word.parser.path}:{word.line}")

    def walk(self, commands, namespace):
        for command in commands:
            for word in command.words:
                self.walk(word.subs, namespace)
            name = self.call(command.words[0], namespace)
            if name is not None:
                self.control(name.lstrip(":"), command.words[1:], namespace)

    def control(self, name, args, namespace):
        """Walk the scripts and expressions that a control command takes"""
        count = len(args)
        literals = [arg.literal() for arg in args]
        if name == "proc" and count == 3:
            if literals[0] is not None:
                qualified = qualify(namespace, literals[0])
                self.define(literals[0], namespace, args[0])
                self.script_word(args[2], namespace_of(qualified))
            else:
                self.dynamic += 1
        elif name == "rename" and count == 2 and literals[1]:
            self.define(literals[1], namespace, args[1])
        elif name == "namespace" and count >= 3 and literals[0] == "eval" and literals[1] is not None:
            self.script_word(args[-1], qualify(namespace, literals[1]))
        elif name == "if":
            self.walk_if(args, literals, namespace)
        elif name == "while" and count == 2:
            self.expression(args[0], namespace)
            self.script_word(args[1], namespace)
        elif name == "for" and count == 4:
            self.script_word(args[0], namespace)
            self.expression(args[1], namespace)
            self.script_word(args[2], namespace)
            self.script_word(args[3], namespace)
        elif name in ("foreach", "lmap") and count >= 3:
            self.script_word(args[-1], namespace)
        elif name == "dict" and count >= 3 and literals[0] in ("for", "map", "update", "with"):
            self.script_word(args[-1], namespace)
        elif name == "dict" and count == 5 and literals[0] == "filter" and literals[2] == "script":
            self.script_word(args[-1], namespace)
        elif name in ("catch", "time") and count >= 1:
            self.script_word(args[0], namespace)
        elif name == "try" and count >= 1:
            self.walk_try(args, literals, namespace)
        elif name == "eval" and count == 1:
            self.script_word(args[0], namespace)
        elif name == "uplevel" and count >= 1:
            level = literals[0] is not None and (literals[0].startswith("#") or literals[0].isdigit())
            if count - level == 1:
                self.script_word(args[-1], namespace)
            else:
                self.dynamic += 1
        elif name == "expr":
            for arg in args:
                if arg.kind == "brace":
                    self.expression(arg, namespace)
        elif name == "switch":
            self.walk_switch(args, literals, namespace)
        elif name == "with_output_to_variable" and count == 2:
            self.script_word(args[1], namespace)
        elif name == "lsort" and "-command" in literals[:-1]:
            self.script_word(args[literals.index("-command") + 1], namespace)
        elif name == "apply" and count >= 1 and args[0].kind == "brace":
            parts = [item for command in args[0].parser.parse_script(args[0].start, args[0].end)[0]
                     for item in command.words]
            if len(parts) >= 2:
                self.script_word(parts[1], namespace)

    def expression(self, word, namespace):
        if word.kind == "brace":
            self.walk(word.parser.scan_expression(word.start, word.end), namespace)

    def walk_if(self, args, literals, namespace):
        if not args:
            return
        self.expression(args[0], namespace)
        i = 1
        if i < len(args) and literals[i] == "then":
            i += 1
        if i < len(args):
            self.script_word(args[i], namespace)
        i += 1
        while i < len(args):
            if literals[i] == "elseif" and i + 2 < len(args):
                self.expression(args[i + 1], namespace)
                i += 2
                if literals[i] == "then":
                    i += 1
                self.script_word(args[i], namespace)
                i += 1
            elif literals[i] == "else" and i + 1 < len(args):
                self.script_word(args[i + 1], namespace)
                i += 2
            else:
                self.script_word(args[i], namespace)
                i += 1

    def walk_try(self, args, literals, namespace):
        self.script_word(args[0], namespace)
        i = 1
        while i < len(args):
            if literals[i] in ("on", "trap") and i + 3 < len(args):
                self.script_word(args[i + 3], namespace)
                i += 4
            elif literals[i] == "finally" and i + 1 < len(args):
                self.script_word(args[i + 1], namespace)
                i += 2
            else:
                i += 1

    def walk_switch(self, args, literals, namespace):
        i = 0
        while i < len(args) and literals[i] is not None and literals[i].startswith("-"):
            if literals[i] == "--":
                i += 1
                break
            i += 2 if literals[i] in ("-matchvar", "-indexvar") else 1
        rest = args[i + 1:]
        if len(rest) == 1 and rest[0].kind == "brace":
            rest = [item for command in rest[0].parser.parse_script(rest[0].start, rest[0].end)[0]
                    for item in command.words]
        for body in rest[1::2]:
            if body.literal() != "-":
                self.script_word(body, namespace)


def list_commands(openroad, helpers, folder):
    """OpenROAD's commands, and those that the helpers add"""
    script = os.path.join(folder, "list_commands.tcl")
    out = os.path.join(folder, "commands.txt")
    with open(script, "w") as handle:
        handle.write(LIST_COMMANDS)
    env = dict(os.environ, TOOL_COMMANDS_OUT=out, TOOL_COMMANDS_HELPERS=" ".join(helpers))
    try:
        run = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit", script], env=env,
                             capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ParseError(f"{openroad} could not list its commands: {error}")
    if run.returncode != 0 or not os.path.exists(out):
        raise ParseError(f"{openroad} exited with {run.returncode} before listing its commands:\n"
                         f"{(run.stdout + run.stderr)[-2000:]}")
    sections = {}
    label = None
    with open(out) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# "):
                label = line[2:]
                sections[label] = set()
            elif line and label:
                sections[label].add(line)
    if set(sections) != {"openroad", "helpers"}:
        raise ParseError(f"{out} lacks a section of the command list")
    missing = [name for name in SENTINELS if name not in sections["openroad"]]
    if missing:
        raise ParseError(f"{openroad}'s command list lacks {', '.join(missing)}, so it is taken as broken")
    return sections["openroad"], sections["helpers"] - sections["openroad"]


def procs_of(path):
    scan = Scan()
    with open(path) as handle:
        scan.walk(Parser(handle.read(), path).parse_script()[0], "::")
    return scan.defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scripts", nargs="+", help="Tcl scripts and constraints to compare")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD executable")
    parser.add_argument("--hooks", default="", help="layout hook file, whose procs count as known")
    parser.add_argument("--helper", action="append", default=[], help="Tcl file that the sessions source from "
                        "outside the repository, whose commands count as known")
    parser.add_argument("--report", required=True, help="table of every command, where it is called and what it is")
    args = parser.parse_args()

    try:
        hooks = procs_of(args.hooks) if args.hooks else {}
        if args.hooks and not hooks:
            raise ParseError(f"{args.hooks} defines no proc")
        print(f"tool-commands: {len(hooks)} procs in the layout hooks {args.hooks or '(none given)'}", flush=True)

        scan = Scan()
        for path in args.scripts:
            with open(path) as handle:
                scan.walk(Parser(handle.read(), path).parse_script()[0], "::")
        print(f"tool-commands: {len(args.scripts)} scripts parsed, {len(scan.calls)} calls, "
              f"{len(scan.defined)} procs defined by the scripts", flush=True)

        report_dir = os.path.dirname(os.path.abspath(args.report))
        os.makedirs(report_dir, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=report_dir) as folder:
            openroad, helpers = list_commands(args.openroad, args.helper, folder)
        print(f"tool-commands: {args.openroad} lists {len(openroad)} commands, the helpers add {len(helpers)}",
              flush=True)
    except (OSError, ParseError) as error:
        # Exit with 2, apart from the 1 of an unknown command
        print(f"tool-commands: FAIL, the check could not run: {error}")
        return 2

    # Sort each call by where its command comes from
    kinds = {}
    places = {}
    for name, namespace, path, line in scan.calls:
        candidates = [name] if name.startswith("::") else [qualify(namespace, name), qualify("::", name)]
        kind = "missing"
        for candidate in candidates:
            if candidate in openroad:
                kind = "openroad"
            elif candidate in helpers:
                kind = "helper"
            elif candidate in scan.defined:
                kind = "script"
            elif candidate in hooks:
                kind = "hook"
            else:
                continue
            break
        key = candidates[-1] if kind == "missing" else candidate
        kinds[key] = kind
        places.setdefault(key, []).append(f"{path}:{line}")

    with open(args.report, "w") as handle:
        handle.write("# Written by scripts/tool_commands.py\n")
        handle.write("command\tkind\tcalls\tplaces\n")
        for key in sorted(kinds):
            handle.write(f"{key}\t{kinds[key]}\t{len(places[key])}\t{' '.join(places[key])}\n")

    counts = {kind: sum(1 for value in kinds.values() if value == kind)
              for kind in ("openroad", "helper", "script", "hook", "missing")}
    print(f"tool-commands: {len(kinds)} commands compared: {counts['openroad']} in OpenROAD, "
          f"{counts['helper']} from the helpers, {counts['script']} defined by the scripts, {counts['hook']} in the "
          f"layout hooks, {counts['missing']} unknown; {scan.dynamic} calls by a variable's name not compared")
    print(f"tool-commands: table in {args.report}")
    for key in sorted(kinds):
        if kinds[key] == "missing":
            print(f"FAIL tool_commands/{key.lstrip(':')}: {' '.join(places[key])}")
    if counts["missing"]:
        print(f"tool-commands: FAIL, {counts['missing']} unknown, which OpenROAD lacks and the hooks do not hold")
        return 1
    print("tool-commands: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
