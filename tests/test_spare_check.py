# ---------------------------------------------------------------------------
# test_spare_check.py
# Spare cells tied and taken, on a two-group layout
# ---------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE_CHECK = os.path.join(ROOT, "scripts", "spare_check.py")

# Master, width in um, inputs, outputs
MASTERS = {
    "NAND2x1_ASAP7_75t_R":  (0.324, ["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_R":   (0.324, ["A", "B"], ["Y"]),
    "AOI21x1_ASAP7_75t_R":  (0.432, ["A1", "A2", "B"], ["Y"]),
    "OAI21x1_ASAP7_75t_R":  (0.432, ["A1", "A2", "B"], ["Y"]),
    "XOR2x1_ASAP7_75t_R":   (0.648, ["A", "B"], ["Y"]),
    "AO22x1_ASAP7_75t_R":   (0.486, ["A1", "A2", "B1", "B2"], ["Y"]),
    "INVx1_ASAP7_75t_R":    (0.162, ["A"], ["Y"]),
    "INVx4_ASAP7_75t_R":    (0.324, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R":    (0.270, ["A"], ["Y"]),
    "BUFx4_ASAP7_75t_R":    (0.378, ["A"], ["Y"]),
    "SDFHx1_ASAP7_75t_R":   (1.350, ["CLK", "D", "SE", "SI"], ["QN"]),
    "TIEHIx1_ASAP7_75t_R":  (0.162, [], ["H"]),
    "TIELOx1_ASAP7_75t_R":  (0.162, [], ["L"]),
}
KINDS = [
    ("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"), ("mux2", "AO22x1_ASAP7_75t_R"),
    ("inv1", "INVx1_ASAP7_75t_R"), ("inv4", "INVx4_ASAP7_75t_R"),
    ("buf2", "BUFx2_ASAP7_75t_R"), ("buf4", "BUFx4_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"), ("flop1", "SDFHx1_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R"),
]
HIGH_KINDS = {"inv1", "inv4", "buf2", "buf4"}
TAKEN_HEADER = "instance\tmaster\tgroup\tfunction\n"
NAND_ROW = "spare_01_nand2\tNAND2x1_ASAP7_75t_R\t01\tstatus_both\n"


def write_lef(path):
    lines = ["VERSION 5.8 ;"]
    for name, (width, inputs, outputs) in MASTERS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.270 ;"]
        for pin in inputs + outputs:
            direction = "INPUT" if pin in inputs else "OUTPUT"
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"]
        lines.append(f"END {name}")
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def base_layout(far_x=60.0, lefts=(10.0, 40.0)):
    """Groups 00 and 01 at x = 10 and 40 um (more with lefts), a buffer
    driving two inverters, and one buffer at far_x that only group 01
    reaches."""
    components = []
    nets = {"in_a": [("PIN", "in_a"), ("u_drv", "A")],
            "func_a": [("u_drv", "Y"), ("u_load", "A"), ("u_load2", "A")]}
    for group, left in ((f"{index:02d}", left) for index, left in enumerate(lefts)):
        x = left
        high = []
        low = []
        for kind, master in KINDS:
            name = f"spare_{group}_{kind}"
            components.append((name, master, x, 10.0))
            x += MASTERS[master][0]
            if kind == "tiehi":
                high.append((name, "H"))
            elif kind == "tielo":
                low.append((name, "L"))
            else:
                side = high if kind in HIGH_KINDS else low
                side.extend((name, pin) for pin in MASTERS[master][1])
        nets[f"spare_{group}_high"] = high
        nets[f"spare_{group}_low"] = low
    components += [("u_drv", "BUFx2_ASAP7_75t_R", 12.0, 12.0),
                   ("u_load", "INVx1_ASAP7_75t_R", 13.0, 12.0),
                   ("u_load2", "INVx1_ASAP7_75t_R", 42.0, 12.0),
                   ("u_far", "BUFx2_ASAP7_75t_R", far_x, 10.0)]
    return components, nets


def taken_layout():
    """Group 01's NAND2 on func_a, driving u_load2 through a net of its own."""
    components, nets = base_layout()
    nets["spare_01_low"] = [pin for pin in nets["spare_01_low"] if pin[0] != "spare_01_nand2"]
    nets["func_a"] = [pin for pin in nets["func_a"] if pin[0] != "u_load2"]
    nets["func_a"] += [("spare_01_nand2", "A"), ("spare_01_nand2", "B")]
    nets["func_y"] = [("spare_01_nand2", "Y"), ("u_load2", "A")]
    return components, nets


def write_def(path, layout):
    components, nets = layout
    lines = ["VERSION 5.8 ;", "DESIGN pair ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 30000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                     + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run_check(folder, layout, taken=None, *options):
    lef = folder / "cells.lef"
    write_lef(lef)
    def_path = folder / "layout.def"
    write_def(def_path, layout)
    chains = folder / "chains.tsv"
    chains.write_text("chain\tposition\tinstance\tclock\tedge\n0\t0\tu_reg\tclk\tH\n")
    command = [sys.executable, SPARE_CHECK, "--lef", str(lef), "--def", str(def_path),
               "--chains", str(chains), *options]
    if taken is not None:
        taken_path = folder / "spares_taken.tsv"
        taken_path.write_text(taken)
        command += ["--taken", str(taken_path)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


# ============================================================================
# Release 1.2 layout
# ============================================================================

def test_tied_groups_pass(tmp_path):
    result = run_check(tmp_path, base_layout())
    assert result.returncode == 0, result.stdout
    assert "full groups     2 of 2" in result.stdout
    assert "reach limit     25 um" in result.stdout


def test_cell_beyond_reach_fails(tmp_path):
    result = run_check(tmp_path, base_layout(far_x=70.0))
    assert result.returncode == 1, result.stdout
    assert "FAIL coverage: 1 cells lie farther than 25 um from every full group" in result.stdout


# ============================================================================
# Spares taken by a change
# ============================================================================

def test_named_taken_spare_passes(tmp_path):
    result = run_check(tmp_path, taken_layout(), TAKEN_HEADER + NAND_ROW)
    assert result.returncode == 0, result.stdout
    assert "full groups     1 of 2, 1 with taken cells" in result.stdout
    assert "reach left      farthest placed cell 46.73 um from a full group (u_far, group 00)" \
        in result.stdout


def test_unnamed_taken_spare_fails(tmp_path):
    result = run_check(tmp_path, taken_layout(), TAKEN_HEADER)
    assert result.returncode == 1, result.stdout
    assert ("FAIL taken: taken spare not named by the change: spare_01_nand2 "
            "(A on net func_a, B on net func_a, Y on net func_y)") in result.stdout


def test_named_spare_still_tied_fails(tmp_path):
    result = run_check(tmp_path, base_layout(), TAKEN_HEADER + NAND_ROW)
    assert result.returncode == 1, result.stdout
    assert "FAIL taken: spare_01_nand2 is named by the change but still tied" in result.stdout


def test_taken_input_left_on_tie_fails(tmp_path):
    components, nets = taken_layout()
    nets["func_a"].remove(("spare_01_nand2", "B"))
    nets["spare_01_low"].append(("spare_01_nand2", "B"))
    result = run_check(tmp_path, (components, nets), TAKEN_HEADER + NAND_ROW)
    assert result.returncode == 1, result.stdout
    assert "FAIL taken: taken spare_01_nand2 B is still on tie net spare_01_low" in result.stdout


def test_taken_input_on_undriven_net_fails(tmp_path):
    components, nets = taken_layout()
    nets["func_a"].remove(("u_drv", "Y"))
    result = run_check(tmp_path, (components, nets), TAKEN_HEADER + NAND_ROW)
    assert result.returncode == 1, result.stdout
    assert "FAIL taken: taken spare_01_nand2 A is on net func_a, which nothing drives" in result.stdout


def test_taken_output_without_load_fails(tmp_path):
    components, nets = taken_layout()
    nets["func_y"].remove(("u_load2", "A"))
    result = run_check(tmp_path, (components, nets), TAKEN_HEADER + NAND_ROW)
    assert result.returncode == 1, result.stdout
    assert "FAIL taken: taken spare_01_nand2 Y drives net func_y with no load" in result.stdout


def test_dropped_fault_is_caught(tmp_path):
    dropped = tmp_path / "dropped.tsv"
    made = run_check(tmp_path, taken_layout(), TAKEN_HEADER + NAND_ROW,
                     "--fault", "dropped", "--out", str(dropped))
    assert made.returncode == 0, made.stdout
    expected = [line[len("expect: "):] for line in made.stdout.splitlines() if line.startswith("expect: ")]
    assert len(expected) == 1
    result = run_check(tmp_path, taken_layout(), dropped.read_text())
    assert result.returncode == 1, result.stdout
    assert expected[0] in result.stdout.splitlines()


def test_unreadable_taken_list_cannot_check(tmp_path):
    result = run_check(tmp_path, taken_layout(), "instance\tgroup\nspare_01_nand2\t01\n")
    assert result.returncode == 2, result.stdout
    assert "cannot check: " in result.stdout


def test_taken_tie_leaves_its_net_undriven(tmp_path):
    components, nets = taken_layout()
    nets["spare_01_high"].remove(("spare_01_tiehi", "H"))
    nets["func_y"].remove(("u_load2", "A"))
    nets["func_one"] = [("spare_01_tiehi", "H"), ("u_load2", "A")]
    taken = TAKEN_HEADER + NAND_ROW.replace("nand2", "tiehi").replace("NAND2x1", "TIEHIx1")
    result = run_check(tmp_path, (components, nets), taken)
    assert result.returncode == 1, result.stdout
    assert "FAIL tie net: spare_01_high lost its driver, spare_01_tiehi, to the change" in result.stdout
    assert "FAIL taken: taken spare not named by the change: spare_01_nand2" in result.stdout


# ============================================================================
# Reach wherever the changed cell lands
# ============================================================================

# Group centres lie 3.40 um east of each left edge. With one group taken
# near x = 43 um, u_load2 is 30.68 um from group 00 unless group 02 sits
# at 33 um.
SWEEP_OPTIONS = ("--near-region", "38", "8", "48", "12", "--take-out", "1")


def test_sweep_leaves_cell_out_of_reach(tmp_path):
    result = run_check(tmp_path, base_layout(lefts=(10.0, 40.0, 70.0)), None, *SWEEP_OPTIONS)
    assert result.returncode == 1, result.stdout
    assert ("FAIL coverage over a region: 15 cells lie farther than 25 um from every full group once "
            "the 1 groups nearest (38.00, 8.00) um are taken (01); worst u_load2, 30.68 um from group 00; "
            "55 of 55 anchor points fail") in result.stdout
    assert ("worst anchor    (38.00, 8.00) um taking 01: farthest placed cell 30.68 um from a full group "
            "(u_load2, group 00)") in result.stdout


def test_sweep_with_nearby_group_passes(tmp_path):
    result = run_check(tmp_path, base_layout(lefts=(10.0, 40.0, 30.0, 70.0)), None, *SWEEP_OPTIONS)
    assert result.returncode == 0, result.stdout
    assert "region sweep    1 groups taken nearest each of 55 points of (38, 8)-(48, 12) um, step 1 um" \
        in result.stdout
    assert ("worst anchor    (39.00, 8.00) um taking 01: farthest placed cell 13.32 um from a full group "
            "(spare_01_tielo, group 02)") in result.stdout


def test_sweep_taking_every_group_cannot_check(tmp_path):
    result = run_check(tmp_path, base_layout(), None, "--near-region", "0", "0", "50", "20", "--take-out", "2")
    assert result.returncode == 2, result.stdout
    assert "cannot check: only 2 full groups, 2 to take out" in result.stdout
