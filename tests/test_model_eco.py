import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def patched_copy(folder, files, patches):
    """Copies files of the checkout into folder and applies patches as make does, failing on any reject."""
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    for patch in patches:
        result = subprocess.run(
            ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
             "-d", str(folder), "-i", str(ROOT / patch)],
            capture_output=True, text=True)
        if result.returncode != 0 or list(folder.rglob("*.rej")):
            raise RuntimeError(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


@pytest.fixture(scope="module")
def eco_model(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco")
    patched_copy(folder, ["model/sts_model.py"], ["eco/model.patch"])
    spec = importlib.util.spec_from_file_location("sts_model_eco", folder / "model" / "sts_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def scheduler(model):
    heads = [model.HeadConfig(width_tiles=1, height=300) for _ in range(4)]
    return model.Scheduler(heads, tile_cost=1)


def line_errors(unit, head, count):
    for _ in range(count):
        unit.line_done(0, head, 0, 300)


def test_stale_patch_stops_the_copy(tmp_path):
    with pytest.raises(RuntimeError, match="eco_stale.patch does not apply"):
        patched_copy(tmp_path, ["rtl/sts_regs.sv"], ["eco/rtl.patch", "tests/cases/eco_stale.patch"])


def test_id(eco_model):
    assert eco_model.ID_VALUE == 0x53545302


def test_read_clears(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 2, 300)
    assert unit.access_line_errors(2) == 300
    assert unit.access_line_errors(2) == 0


def test_error_in_access_cycle_starts_new_count(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 0, 5)
    assert unit.access_line_errors(0, line_error=True) == 5
    assert unit.access_line_errors(0) == 1


def test_count_of_65535_has_no_overflow(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 1, 0xFFFF)
    assert unit.access_line_errors(1) == 0xFFFF
    assert unit.access_line_errors(1) == 0


def test_error_at_0xffff_sets_overflow(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 1, 0xFFFF)
    line_errors(unit, 1, 1)
    assert unit.access_line_errors(1) == 0x1FFFF
    assert unit.access_line_errors(1) == 0


def test_access_in_cycle_of_error_at_0xffff(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 3, 0xFFFF)
    assert unit.access_line_errors(3, line_error=True) == 0xFFFF
    assert unit.access_line_errors(3) == 1

    line_errors(unit, 3, 0x10000)
    assert unit.access_line_errors(3, line_error=True) == 0x1FFFF
    assert unit.access_line_errors(3) == 1


def test_dropped_stripes_past_0xffff_set_overflow(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 0, 0xFFFE)
    for line in range(10):
        unit.line_done(0, 0, 0, line)

    # an early line 0 counts once and drops stripes 0 to 2
    unit.line_done(0, 0, 1, 0)
    assert unit.access_line_errors(0) == 0x1FFFF


def test_heads_count_apart(eco_model):
    unit = scheduler(eco_model)
    line_errors(unit, 0, 0x10000)
    line_errors(unit, 1, 3)
    assert unit.access_line_errors(1) == 3
    assert unit.access_line_errors(0) == 0x1FFFF
