#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

MACRO_ORDER = ["FOREIGN", "CLASS", "SIZE", "ORIGIN"]
SHAPES = {"RECT", "POLYGON", "VIA"}
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class CannotRead(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CannotRead(f"{path}: not a text file")


def exact(words):
    """Words with every number as an exact decimal, so that 1503.8 and 1503.80 are equal."""
    return tuple(Decimal(word) if NUMBER.fullmatch(word) else word for word in words)


# LEF
class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.index = 0
        self.name = None
        self.statements = {}
        self.pins = {}
        self.antenna_lines = 0
        self.obs_shapes = 0

    def fail(self, message):
        raise CannotRead(f"{self.path}: {message}")

    def next_word(self, where):
        if self.index >= len(self.tokens):
            self.fail(f"ends inside {where}")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self, where):
        words = []
        while True:
            word = self.next_word(where)
            if word == ";":
                break
            if word in BLOCK_WORDS and not words:
                self.fail(f"{where} is not closed before {word}")
            if word in BLOCK_WORDS:
                self.fail(f"'{' '.join(words)}' in {where} is not closed by ';' before {word}")
            words.append(word)
        if not words:
            self.fail(f"empty statement in {where}")
        return words

    def read(self):
        text = read_text(self.path)
        text = re.sub(r'("[^"\n]*")|#[^\n]*', lambda match: match.group(1) or "", text)
        macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
        if len(macros) != 1:
            self.fail(f"{len(macros)} MACRO statements, one expected")
        self.name = macros[0]
        body = text[re.search(r"^\s*MACRO\s+\S+\s*$", text, re.M).end():]
        self.tokens = re.findall(r'"[^"\n]*"|;|[^\s;]+', body)

        where = f"MACRO {self.name}"
        while True:
            word = self.tokens[self.index] if self.index < len(self.tokens) else None
            if word is None:
                self.fail(f"ends inside {where}")
            if word == "PIN":
                self.index += 1
                self.read_pin(self.next_word(where))
            elif word == "OBS":
                self.index += 1
                self.read_obs()
            elif word == "END":
                self.index += 1
                closing = self.next_word(where)
                if closing != self.name:
                    self.fail(f"{where} closed by END {closing}")
                break
            else:
                words = self.statement(where)
                self.statements.setdefault(words[0], []).append(words[1:])

        size = self.statements.get("SIZE")
        if not size:
            self.fail(f"{where} has no SIZE")
        if len(size) != 1 or len(size[0]) != 3 or size[0][1] != "BY" or not all(NUMBER.fullmatch(word) for word in size[0][::2]):
            self.fail(f"SIZE {' '.join(' '.join(words) for words in size)} not understood")
        if not self.pins:
            self.fail(f"{where} has no pins")
        return self

    def read_pin(self, name):
        where = f"PIN {name}"
        if name in self.pins:
            self.fail(f"a second {where}")
        pin = {"DIRECTION": None, "USE": None, "other": [], "shapes": Counter(), "text": {}, "ports": 0}
        while True:
            word = self.tokens[self.index] if self.index < len(self.tokens) else None
            if word is None:
                self.fail(f"ends inside {where}")
            if word in ("PIN", "OBS", "MACRO"):
                following = self.tokens[self.index + 1] if word != "OBS" and self.index + 1 < len(self.tokens) else ""
                self.fail(f"{where} is not closed before {word} {following}".rstrip())
            if word == "PORT":
                self.index += 1
                self.read_port(pin, where)
                continue
            if word == "END":
                self.index += 1
                closing = self.next_word(where)
                if closing != name:
                    self.fail(f"{where} closed by END {closing}")
                break
            words = self.statement(where)
            if words[0].startswith("ANTENNA"):
                self.antenna_lines += 1
            elif words[0] in ("DIRECTION", "USE"):
                pin[words[0]] = " ".join(words[1:])
            else:
                pin["other"].append(" ".join(words))
        pin["other"].sort()
        self.pins[name] = pin

    def read_port(self, pin, where):
        where = f"a PORT of {where}"
        layer = None
        pin["ports"] += 1
        while True:
            if self.index < len(self.tokens) and self.tokens[self.index] == "END":
                self.index += 1
                return
            words = self.statement(where)
            if words[0] == "LAYER":
                layer = words[1:]
                continue
            if words[0] in SHAPES and layer is None:
                self.fail(f"{words[0]} before any LAYER in {where}")
            key, text = self.shape(words, layer, where)
            pin["shapes"][key] += 1
            pin["text"][key] = text

    def shape(self, words, layer, where):
        kind, rest = words[0], words[1:]
        layer_text = " ".join(layer) if layer else "(no layer)"
        if kind == "RECT":
            mask = rest[:2] if rest[:1] == ["MASK"] else []
            corners = rest[len(mask):]
            if len(corners) != 4 or not all(NUMBER.fullmatch(word) for word in corners):
                self.fail(f"RECT {' '.join(rest)} in {where} not understood")
            x1, y1, x2, y2 = (Decimal(word) for word in corners)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            return (exact(layer), "RECT", tuple(mask), box), f"{layer_text} rect {' '.join(rest)}"
        return (exact(layer or []), kind, exact(rest)), f"{layer_text} {kind.lower()} {' '.join(rest)}"

    def read_obs(self):
        while True:
            if self.index < len(self.tokens) and self.tokens[self.index] == "END":
                self.index += 1
                return
            words = self.statement("OBS")
            if words[0] in SHAPES:
                self.obs_shapes += 1


# POWER TAPS
def read_taps(path):
    """{net: Counter of (layer, x, y)} from the floorplan's power_taps.txt."""
    taps = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*sources\.(\S+)\s*=\s*(\[.*\])\s*", line)
        if not match:
            raise CannotRead(f"{path}:{number}: not a 'sources.NET = [...]' line")
        net = match.group(1)
        if net in taps:
            raise CannotRead(f"{path}:{number}: a second line for {net}")
        try:
            entries = json.loads(match.group(2), parse_float=Decimal, parse_int=Decimal)
        except ValueError as error:
            raise CannotRead(f"{path}:{number}: {error}")
        taps[net] = Counter()
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, Decimal) for value in entry[1:])):
                raise CannotRead(f"{path}:{number}: tap {json.dumps(entry, default=str)} is not [layer, x, y]")
            taps[net][tuple(entry)] += 1
        if not taps[net]:
            raise CannotRead(f"{path}:{number}: {net} has no taps")
    if not taps:
        raise CannotRead(f"{path}: no taps")
    return taps


# COMPARISON
def shape_list(keys, texts):
    return ", ".join(texts[key] for key in sorted(keys, key=lambda key: texts[key]))


def statement_list(lists):
    return "; ".join(" ".join(words) for words in lists) or "(none)"


def compare_lefs(reference, grade):
    differences = []
    if reference.name != grade.name:
        differences.append(f"DIFFERENT MACRO name: {reference.name} against {grade.name}")

    keywords = MACRO_ORDER + sorted((set(reference.statements) | set(grade.statements)) - set(MACRO_ORDER))
    for keyword in keywords:
        ours = reference.statements.get(keyword, [])
        theirs = grade.statements.get(keyword, [])
        if Counter(map(exact, ours)) != Counter(map(exact, theirs)):
            differences.append(f"DIFFERENT {keyword}: {statement_list(ours)} against {statement_list(theirs)}")

    for name in sorted(set(reference.pins) - set(grade.pins)):
        differences.append(f"DIFFERENT pin {name}: in the reference only")
    for name in sorted(set(grade.pins) - set(reference.pins)):
        differences.append(f"DIFFERENT pin {name}: in the grade only")

    for name in sorted(set(reference.pins) & set(grade.pins)):
        ours, theirs = reference.pins[name], grade.pins[name]
        for keyword in ("DIRECTION", "USE"):
            if ours[keyword] != theirs[keyword]:
                differences.append(f"DIFFERENT pin {name}: {keyword} {ours[keyword] or '(none)'} against {theirs[keyword] or '(none)'}")
        if ours["other"] != theirs["other"]:
            differences.append(f"DIFFERENT pin {name}: {'; '.join(ours['other']) or '(nothing else)'} against {'; '.join(theirs['other']) or '(nothing else)'}")
        only_ours = ours["shapes"] - theirs["shapes"]
        only_theirs = theirs["shapes"] - ours["shapes"]
        if only_ours and only_theirs:
            differences.append(f"DIFFERENT pin {name}: {shape_list(only_ours.elements(), ours['text'])} "
                               f"against {shape_list(only_theirs.elements(), theirs['text'])}")
        elif only_ours:
            differences.append(f"DIFFERENT pin {name}: {shape_list(only_ours.elements(), ours['text'])} in the reference only")
        elif only_theirs:
            differences.append(f"DIFFERENT pin {name}: {shape_list(only_theirs.elements(), theirs['text'])} in the grade only")
        if ours["ports"] != theirs["ports"]:
            differences.append(f"DIFFERENT pin {name}: {ours['ports']} PORTs against {theirs['ports']}")
    return differences


def tap_text(tap):
    layer, x, y = tap
    return f"{layer} ({x}, {y})"


def compare_taps(reference, grade):
    differences = []
    for net in sorted(set(reference) | set(grade)):
        ours, theirs = reference.get(net, Counter()), grade.get(net, Counter())
        only_ours = sorted((ours - theirs).elements())
        only_theirs = sorted((theirs - ours).elements())
        if only_ours and only_theirs:
            differences.append(f"DIFFERENT tap {net}: {', '.join(map(tap_text, only_ours))} against {', '.join(map(tap_text, only_theirs))}")
        elif only_ours:
            differences.append(f"DIFFERENT tap {net}: {', '.join(map(tap_text, only_ours))} in the reference only")
        elif only_theirs:
            differences.append(f"DIFFERENT tap {net}: {', '.join(map(tap_text, only_theirs))} in the grade only")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compares a grade's abstract and supply taps with those of the release it replaces.")
    parser.add_argument("--reference", required=True, help="the abstract LEF of the release in the chip")
    parser.add_argument("--lef", required=True, help="the grade's abstract LEF")
    parser.add_argument("--reference-taps", required=True, help="power_taps.txt of the reference layout")
    parser.add_argument("--taps", required=True, help="power_taps.txt of the grade's layout")
    args = parser.parse_args()

    try:
        reference = Lef(args.reference).read()
        grade = Lef(args.lef).read()
        reference_taps = read_taps(args.reference_taps)
        grade_taps = read_taps(args.taps)
    except CannotRead as error:
        print(f"compare_abstract: cannot compare: {error}")
        sys.exit(2)

    # Antenna figures and OBS follow each layout's own routing, so they are left out.
    for label, lef in (("reference", reference), ("grade", grade)):
        supplies = sum(pin["USE"] in ("POWER", "GROUND") for pin in lef.pins.values())
        print(f"{label} {lef.path}: MACRO {lef.name}, {len(lef.pins)} pins ({supplies} supplies), "
              f"left out {lef.antenna_lines} antenna lines and {lef.obs_shapes} OBS shapes")
    for label, path, taps in (("reference", args.reference_taps, reference_taps), ("grade", args.taps, grade_taps)):
        counts = ", ".join(f"{net} {sum(taps[net].values())}" for net in sorted(taps))
        print(f"{label} taps {path}: {counts}")

    differences = compare_lefs(reference, grade) + compare_taps(reference_taps, grade_taps)
    for difference in differences:
        print(difference)
    if differences:
        print(f"ABSTRACT DIFFER: {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        sys.exit(1)
    tap_count = sum(sum(counter.values()) for counter in reference_taps.values())
    print(f"ABSTRACT MATCH: {len(reference.pins)} pins, {tap_count} tap shapes")


if __name__ == "__main__":
    main()
