#!/usr/bin/env python3
# Writes a flow stage's key file, a list of hashes of its inputs, when one of them changes

import argparse
import hashlib
import os
import re
import subprocess
import sys

SCRIPTS = "flow/scripts"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Python leaves bytecode caches beside the installed scripts, so they are skipped
def tree_digest(top):
    digest = hashlib.sha256()
    for folder, subfolders, names in os.walk(top):
        subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
        for name in sorted(names):
            if name.endswith(".pyc"):
                continue
            path = os.path.join(folder, name)
            digest.update(f"{os.path.relpath(path, top)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def relative(text):
    return text.replace(os.getcwd() + "/", "")


# The recipe as make expanded it, with the checkout's folder taken out and the thread count
# left out: make signoff gives each step its own count, and a stage's result depends on the
# count only through the run's order of work, which the count of that step fixes.
def recipe_lines(path):
    with open(path) as stream:
        text = relative(stream.read())
    text = re.sub(r"NUM_CORES=[0-9]+", "NUM_CORES=N", text)
    return [line.strip() for line in text.splitlines() if line.strip()]


# The project's scripts that a recipe runs, and those that they source or import, by name
def recipe_scripts(lines):
    names = set(os.listdir(SCRIPTS)) if os.path.isdir(SCRIPTS) else set()
    found = set()
    for line in lines:
        for match in re.finditer(SCRIPTS + r"/([A-Za-z0-9_.-]+)", line):
            if match.group(1) in names:
                found.add(match.group(1))
    pending = list(found)
    while pending:
        with open(os.path.join(SCRIPTS, pending.pop()), errors="replace") as stream:
            for line in stream:
                if not re.search(r"\b(source|import)\b", line):
                    continue
                for token in re.findall(r"[A-Za-z0-9_.-]+", line):
                    for name in (token, token + ".py"):
                        if name in names and name not in found and "." in name:
                            found.add(name)
                            pending.append(name)
    return [os.path.join(SCRIPTS, name) for name in sorted(found)]


def key_lines(files, settings, commands, recipe=()):
    lines = []
    files = list(files) + recipe_scripts(recipe)
    missing = []
    for path in sorted(set(files)):
        if os.path.isdir(path):
            lines.append(f"{tree_digest(path)}  {relative(path)}/")
        elif os.path.isfile(path):
            lines.append(f"{file_digest(path)}  {relative(path)}")
        else:
            missing.append(path)
    if missing:
        raise SystemExit("stage_key.py: missing input " + " ".join(missing))

    for setting in sorted(set(settings)):
        lines.append(f"setting {relative(setting)}")

    for command in commands:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        output = " ".join(result.stdout.split())
        if result.returncode != 0 or not output:
            raise SystemExit(f"stage_key.py: '{command}' gave no version (exit {result.returncode})")
        lines.append(f"command {command}: {output}")

    for index, line in enumerate(recipe, 1):
        lines.append(f"recipe {index}: {line}")
    return lines


def entry_name(line):
    if line.startswith("setting "):
        return line.split("=", 1)[0]
    if line.startswith("command "):
        return line.split(":", 1)[0]
    if line.startswith("recipe "):
        return "recipe"
    return line.split("  ", 1)[1]


def changed_names(old_lines, new_lines):
    old, new = {}, {}
    for lines, entries in ((old_lines, old), (new_lines, new)):
        for line in lines:
            entries.setdefault(entry_name(line), []).append(line)
    return sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--commands", nargs="*", default=[])
    parser.add_argument("--recipe", help="file with the stage's expanded recipe")
    args = parser.parse_args()

    recipe = recipe_lines(args.recipe) if args.recipe else []
    lines = key_lines(args.files, args.settings, args.commands, recipe)
    text = "".join(line + "\n" for line in lines)
    old_text = None
    if os.path.isfile(args.key):
        with open(args.key) as stream:
            old_text = stream.read()
    if text == old_text:
        return

    # Messages go to stderr, since make reads stdout into the recipe
    if old_text is None:
        print(f"{args.key}: new key", file=sys.stderr)
    else:
        names = changed_names(old_text.splitlines(), lines)
        print(f"{args.key}: changed {' '.join(names)}", file=sys.stderr)

    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    partial = f"{args.key}.{os.getpid()}"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, args.key)

    # When the inputs are back to those of the stage's last good run, the key takes the
    # done file's date, so that undoing an edit rebuilds nothing.
    done = args.key[: -len(".key")] + ".done"
    if os.path.isfile(done):
        with open(done) as stream:
            if stream.read() == text:
                stat = os.stat(done)
                os.utime(args.key, ns=(stat.st_atime_ns, stat.st_mtime_ns))


if __name__ == "__main__":
    main()
