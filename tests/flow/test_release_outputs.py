import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
VARIANTS = ("count", "sum")

# Every file that a full run names under the build folder, from make's dry run.
# Recursive make lines still run under -n, so the seed jobs and the floorplan
# step are listed too.
def named_paths(build, variant, extra):
    env = dict(os.environ, MAKEFLAGS="")
    result = subprocess.run(["make", "-n", "--no-print-directory", "full", f"VARIANT={variant}", f"BUILD={build}", *extra],
                            cwd=ROOT, capture_output=True, text=True, env=env, timeout=120)
    assert result.returncode == 0, result.stderr
    paths = set(re.findall(rf"{re.escape(str(build))}/[^\s'\";|)]+", result.stdout))
    seeds = {p for p in paths if re.search(rf"/{variant}/seed[1-4]/pnr\.log$", p)}
    assert len(seeds) == 4, f"dry run of {variant} names {len(seeds)} seed logs, so it was not read"
    return paths


# The shell folder is shared on purpose, and every write into it holds a lock.
def shared_outside_shell(build, extra=()):
    count, summed = (named_paths(build, v, extra) for v in VARIANTS)
    return sorted(p for p in count & summed if p.rstrip("/") != f"{build}/shell" and not p.startswith(f"{build}/shell/"))


def test_full_runs_of_both_variants_share_only_the_shell(tmp_path):
    assert shared_outside_shell(tmp_path / "build") == []


def test_shared_pin_folder_is_found(tmp_path):
    build = tmp_path / "build"
    shared = shared_outside_shell(build, [f"PINS_DIR={build}/pins"])
    assert f"{build}/pins/pinplan.rst" in shared


@pytest.mark.parametrize("target", ["$(SHELL_OUT)/shell.json:", "define stamp"])
def test_shared_stages_hold_a_lock(target):
    text = (ROOT / "Makefile").read_text()
    start = text.index(target)
    recipe = text[start:text.index("\n\n", start)]
    assert "flock " in recipe
