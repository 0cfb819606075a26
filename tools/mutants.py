#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants/table.txt"
CHECKS = "tests/mutants/checks.txt"
EQUIVALENT = "tests/mutants/equivalent.txt"

# FIXED OPERATOR LIST
OPERATORS = [
    ("relational", [(r"<=", "<"), (r">=", ">"), (r"==", "!="), (r"!=", "=="), (r"(?<![<>=!])<(?![<=])", "<="),
                    (r"(?<![<>=!-])>(?![>=])", ">=")]),
    ("arithmetic", [(r"(?<=\S) \+ (?=\S)", " - "), (r"(?<=\S) - (?=\S)", " + ")]),
    ("logical", [(r"&&", "||"), (r"\|\|", "&&"), (r"(?<![&])&(?![&])", "|")]),
    ("negation", [(r"!(?=[A-Za-z_(])", "")]),
    ("constant", [(r"(?<![\w'.])(\d+)(?![\w'.])", "increment")]),
    ("lpf_iotype", [(r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                    (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")]),
    ("lpf_site", [(r'SITE "([A-Z]+)(\d+)"', "site")]),
    ("lpf_frequency", [(r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", "halve")]),
    ("flow_option", [(r"--speed 7", "--speed 8"), (r"--package CABGA554", "--package CABGA381"),
                     (r"-nowidelut", ""), (r"--85k", "--45k")]),
]


def read_checks():
    checks = []
    for number, line in enumerate(open(CHECKS), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            prefix, command = (part.strip() for part in line.split("|", 1))
            checks.append((prefix, command))
    if not checks:
        sys.exit(f"{CHECKS}: no checks")
    return checks


def check_for(path, checks):
    for prefix, command in checks:
        if path.startswith(prefix):
            return command
    return None


def in_expression(text, position):
    # A relational or logical operator counts only inside an expression: within
    # parentheses, or right of an assignment, so "<=" as a non-blocking
    # assignment is never taken for a comparison
    before = text[:position]
    if before.count("(") > before.count(")"):
        return True
    return re.search(r"(?<![<>=!])(<=|=)(?!=)", before) is not None


def apply(operator, text, script=False):
    for name, rules in OPERATORS:
        if name != operator:
            continue
        for pattern, replacement in rules:
            for found in re.finditer(pattern, text):
                # Python has no non-blocking assignment, so every operator in a script is an operator
                if name in ("relational", "logical", "arithmetic", "negation") and not script \
                        and not in_expression(text, found.start()):
                    continue
                if replacement == "increment":
                    value = str(int(found.group(1)) + 1)
                    return text[:found.start(1)] + value + text[found.end(1):]
                if replacement == "site":
                    value = found.group(2)
                    return text[:found.start(2)] + str(int(value) + 1) + text[found.end(2):]
                if replacement == "halve":
                    value = float(found.group(3)) / 2
                    return text[:found.start(3)] + f"{value:g}" + text[found.end(3):]
                return text[:found.start()] + replacement + text[found.end():]
    return None


def candidate_lines(path):
    for line in open(path):
        stripped = line.rstrip("\n")
        body = stripped.strip()
        if not body or body.startswith(("//", "#", "`", "*", "/*")):
            continue
        yield stripped


def draw(arguments):
    checks = read_checks()
    rows = open(TABLE).read().splitlines() if os.path.exists(TABLE) else []
    next_id = 1 + sum(1 for row in rows if row and not row.startswith("#"))
    generator = random.Random(arguments.seed)
    added = []
    groups = (("design", arguments.design), ("constraints", arguments.constraints), ("scripts", arguments.scripts))
    for group, count in groups:
        paths = []
        for path in subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split():
            if arguments.under and not path.startswith(tuple(arguments.under)):
                continue
            if group == "design" and re.match(r"(rtl|tests/common)/.*\.v$", path) and check_for(path, checks):
                paths.append(path)
            if group == "constraints" and (path.endswith(".lpf") or path.startswith("flow/")) and check_for(path, checks):
                paths.append(path)
            if group == "scripts" and re.match(r"tools/.*\.py$", path) and check_for(path, checks):
                paths.append(path)
        operators = [name for name, _ in OPERATORS]
        if group in ("design", "scripts"):
            operators = operators[:5]
        else:
            operators = operators[5:]
        tries = 0
        while count and tries < 10000:
            tries += 1
            path = generator.choice(sorted(paths))
            lines = list(candidate_lines(path))
            all_lines = [line.strip() for line in lines]
            if arguments.match:
                lines = [line for line in lines if re.search(arguments.match, line)]
                if not lines:
                    continue
            line = generator.choice(lines)
            operator = generator.choice(operators)
            mutated = apply(operator, line, group == "scripts")
            if mutated is None or mutated == line or all_lines.count(line.strip()) != 1:
                continue
            added.append(f"M{next_id} | {path} | {operator} | {line.strip()} | {mutated.strip()}")
            next_id += 1
            count -= 1
    with open(TABLE, "a") as table:
        for row in added:
            table.write(row + "\n")
            print(row)


def run_one(row, checks, files, work_root):
    ident, path, operator, original, mutated = (part.strip() for part in row.split(" | ", 4))
    command = check_for(path, checks)
    if command is None:
        return ident, False, f"no check for {path}"
    work = os.path.join(work_root, ident)
    shutil.rmtree(work, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(work, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(name, os.path.join(work, name))
    target = os.path.join(work, path)
    lines = open(target).read().split("\n")
    matches = [index for index, line in enumerate(lines) if line.strip() == original]
    if len(matches) != 1:
        return ident, False, f"line not found once in {path}: {original}"
    line = lines[matches[0]]
    lines[matches[0]] = line[:len(line) - len(line.lstrip())] + mutated
    open(target, "w").write("\n".join(lines))
    log = os.path.join(work_root, ident + ".log")
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, cwd=work, stdout=out, stderr=subprocess.STDOUT)
    caught = result.returncode != 0
    verdict = "caught" if caught else "MISSED"
    return ident, caught, f"{verdict} ({operator} in {path}) by '{command}', log {log}"


def run(arguments):
    checks = read_checks()
    rows = [row for row in open(TABLE).read().splitlines() if row and not row.startswith("#")]
    if arguments.only:
        rows = [row for row in rows if row.split(" | ", 1)[0].strip() in arguments.only]
    if not rows:
        sys.exit(f"{TABLE}: no mutants to run")
    equivalent = {}
    if os.path.exists(EQUIVALENT):
        for line in open(EQUIVALENT):
            if line.strip() and not line.startswith("#"):
                ident, _, reason = (part.strip() for part in line.partition(" | "))
                equivalent[ident] = reason
    for row in rows:
        ident = row.split(" | ", 1)[0].strip()
        if ident in equivalent:
            print(f"{ident}: equivalent, not run: {equivalent[ident]}")
    rows = [row for row in rows if row.split(" | ", 1)[0].strip() not in equivalent]
    if not rows:
        sys.exit(f"{TABLE}: no mutants to run")
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    os.makedirs(arguments.work, exist_ok=True)
    # Each row runs a whole unit check, so a few at a time beside the rest of make test
    with concurrent.futures.ThreadPoolExecutor(min(len(rows), arguments.jobs)) as pool:
        results = list(pool.map(lambda row: run_one(row, checks, files, arguments.work), rows))
    for ident, _, message in results:
        print(f"{ident}: {message}")
    missed = sum(1 for _, caught, _ in results if not caught)
    print(f"{len(results) - missed} caught, {missed} missed, {len(equivalent)} equivalent and not run")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--design", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--scripts", type=int, default=0, help="rows in the project's check scripts")
    draw_parser.add_argument("--under", nargs="*", help="draw only from files under these paths")
    draw_parser.add_argument("--match", help="draw only lines that match this regular expression")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--jobs", type=int, default=6, help="rows run at once")
    run_parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    main()
