# ============================================================================
# eco_source.py : patched copy of the design for a functional ECO
# ============================================================================
#
#   python3 scripts/eco_source.py ECO_NAME[+ECO_NAME...] OUT_DIR
#
# The frozen design's RTL, bench, model and cases stay as they are. This
# script copies them to OUT_DIR, applies the patches of eco/ECO_NAME in the
# order of their names (patch -p1; a reject or fuzz fails), regenerates the
# replay cases with the patched generator, and writes OUT_DIR/design.json:
# the project's design.json with every source path moved into OUT_DIR.
# Paths stay relative to the project's root, as sign-off reads them.
#
# Names joined by + stack patch sets: glare_count+revision applies every
# patch of eco/glare_count, then every patch of eco/revision, each set
# made against the copy that the sets before it give.

import json
import pathlib
import shutil
import subprocess
import sys

# The parts of the design that an ECO patch may touch
COPIED = ["rtl", "tb", "model", "tests/cases", "tests/unit"]

# design.json keys that name source files or folders
PATH_KEYS = ["files", "inc"]
BENCH_PATH_KEYS = ["files", "inc", "data"]
FILE_KEYS = ["model"]


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def copy_sources(root, out):
    if out.exists():
        shutil.rmtree(out)
    for part in COPIED:
        source = root / part
        if not source.is_dir():
            fail(f"{part} is missing")
        shutil.copytree(source, out / part, ignore=shutil.ignore_patterns("__pycache__", "obj*"))


def patch_sets(root, names):
    """The patches of each named ECO, in the order of the names."""
    patches = []
    for eco in names.split("+"):
        own = sorted((root / "eco" / eco).glob("*.patch")) if eco else []
        if not own:
            fail(f"eco/{eco} holds no patch")
        patches += own
    return patches


def apply_patches(root, patches, out):
    for patch in patches:
        # --fuzz 0: a patch that no longer fits its base fails here
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz", "0", "--no-backup-if-mismatch",
             "-d", str(out), "-i", str(patch.resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch.relative_to(root)} does not apply")


def regenerate_cases(out):
    # The patched generator writes into its own copy's tests/cases
    result = subprocess.run([sys.executable, "model/make_cases.py"], cwd=out,
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        fail("the patched case generator failed")


def moved(path, prefix):
    return f"{prefix}/{path}"


def write_design(root, out):
    design = json.loads((root / "design.json").read_text())
    prefix = out.relative_to(root).as_posix()
    for key in PATH_KEYS:
        design[key] = [moved(path, prefix) for path in design[key]]
    for key in BENCH_PATH_KEYS:
        design["bench"][key] = [moved(path, prefix) for path in design["bench"][key]]
    for key in FILE_KEYS:
        design[key] = moved(design[key], prefix)
    for listed in design["files"] + design["bench"]["files"]:
        if not (root / listed).is_file():
            fail(f"design.json copy names {listed}, which the copy lacks")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def main(argv):
    if len(argv) != 3:
        fail("usage: eco_source.py ECO_NAME[+ECO_NAME...] OUT_DIR")
    root = pathlib.Path.cwd()
    names, out = argv[1], (root / argv[2])
    if not (root / "design.json").is_file():
        fail("run from the project's root")
    patches = patch_sets(root, names)
    copy_sources(root, out)
    apply_patches(root, patches, out)
    regenerate_cases(out)
    write_design(root, out)
    print(f"eco_source: {len(patches)} patches applied in {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
