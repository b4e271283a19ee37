"""Reset controller variants"""

import argparse
import pathlib
import re
import sys

# Each change names its file, the exact text it expects once, and its replacement.
# A change whose text no longer matches exactly once stops the run, so a variant
# can never drift silently from the RTL it is meant to mirror.
VARIANTS = {
    "mutant24": {
        "summary": "u_ack_sync stage1_q stuck at 1 toward its reader (signoff mutant 24)",
        "changes": [("sync_2ff", r"stage2_q <= stage1_q;", "stage2_q <= stage1_q | 1'b1;")],
    },
    "stuck_0": {
        "summary": "u_ack_sync stage1_q stuck at 0 toward its reader",
        "changes": [("sync_2ff", r"stage2_q <= stage1_q;", "stage2_q <= stage1_q & 1'b0;")],
    },
    "no_minimum": {
        "summary": "count[3] minimum hold removed from hold_done",
        "changes": [("reset_ctrl", r"assign hold_done = count[3] & ack_ok;", "assign hold_done = ack_ok;")],
    },
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_variant: expected '{old}' once in {where}, found {count}")
    line = text[: text.index(old)].count("\n") + 1
    return text.replace(old, new), line


def rename_module(text, name, where):
    pattern = re.compile(rf"^module\s+{name}\b", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"make_variant: expected one 'module {name}' in {where}")
    return pattern.sub(f"module {name}_variant", text)


def main():
    parser = argparse.ArgumentParser(description="Write a reset_ctrl copy with one change.")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read originals
    paths = {name: args.rtl / f"{name}.v" for name in ("reset_ctrl", "sync_2ff")}
    for path in paths.values():
        if not path.is_file():
            sys.exit(f"make_variant: missing {path}")
    sources = {name: path.read_text() for name, path in paths.items()}

    # Apply the change
    variant = VARIANTS[args.variant]
    for module, old, new in variant["changes"]:
        sources[module], line = replace_once(sources[module], old, new, paths[module])
        print(f"make_variant: {args.variant}: {paths[module]}:{line}: '{old}' -> '{new}'")

    # Rename modules
    # Only u_ack_sync takes the changed synchronizer; the other sync_2ff users stay untouched.
    for name in sources:
        sources[name] = rename_module(sources[name], name, paths[name])
    instance = re.compile(r"\bsync_2ff(\s*#\s*\([^;]*?\)\s*u_ack_sync\s*\()")
    if len(instance.findall(sources["reset_ctrl"])) != 1:
        sys.exit(f"make_variant: expected one sync_2ff instance u_ack_sync in {paths['reset_ctrl']}")
    sources["reset_ctrl"] = instance.sub(r"sync_2ff_variant\1", sources["reset_ctrl"])

    # Write the copy
    args.out.parent.mkdir(parents=True, exist_ok=True)
    header = f"// Generated from {paths['reset_ctrl']} and {paths['sync_2ff']}: {variant['summary']}\n\n"
    args.out.write_text(header + sources["sync_2ff"] + "\n" + sources["reset_ctrl"])
    print(f"make_variant: wrote {args.out}")


if __name__ == "__main__":
    main()
