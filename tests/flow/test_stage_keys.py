# Stage keys of the flow

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# Stand-ins for ORFS, so that only the keys and done-files are exercised
FAKE = ["BAR_GROUP=true"]


@pytest.fixture
def project(tmp_path):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = tmp_path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    return tmp_path


def make(project, *arguments):
    result = subprocess.run(["make", "--no-print-directory", *arguments, *FAKE], cwd=project,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def stages(output):
    return re.findall(r'^echo "stage: bar_group (\w+)"$', output, re.M)


def build(project):
    output = make(project, "bar_group-final")
    assert re.findall(r"^stage: bar_group (\w+)$", output, re.M) == [
        "synth", "floorplan", "place", "cts", "grt", "route", "final"]


def test_current_build_reruns_nothing(project):
    build(project)
    assert stages(make(project, "-n", "bar_group-final")) == []


def test_touched_files_rerun_nothing(project):
    build(project)
    time.sleep(0.05)
    for name in ["rtl/bar_group.sv", "flow/bar_group/clock.tcl", "constraints/bar_group_func.sdc",
                 "flow/bar_group/config.mk"]:
        os.utime(project / name)
    assert stages(make(project, "-n", "bar_group-final")) == []


def test_edited_script_reruns_stages_after_it(project):
    build(project)
    script = project / "flow/bar_group/clock.tcl"
    original = script.read_text()
    script.write_text(original + "\n# edited\n")
    assert stages(make(project, "-n", "bar_group-final")) == ["cts", "grt", "route", "final"]

    # Undo the edit after the dry run
    script.write_text(original)
    assert stages(make(project, "-n", "bar_group-final")) == []


def test_edited_setting_reruns_its_stage(project):
    build(project)
    config = project / "flow/bar_group/config.mk"
    config.write_text(config.read_text().replace("export PLACE_DENSITY = 0.60", "export PLACE_DENSITY = 0.62"))
    assert stages(make(project, "-n", "bar_group-final")) == ["floorplan", "place", "cts", "grt", "route", "final"]


def test_edited_rtl_reruns_everything(project):
    build(project)
    rtl = project / "rtl/mac_unit.sv"
    rtl.write_text(rtl.read_text() + "\n")
    assert stages(make(project, "-n", "bar_group-final")) == [
        "synth", "floorplan", "place", "cts", "grt", "route", "final"]
