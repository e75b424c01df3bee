# ---------------------------------------------------------------------------
# test_scan_scripts.py
# Scan shift and SLVT share checks on small netlists
# ---------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_SHIFT = os.path.join(ROOT, "scripts", "scan_shift.py")
SLVT_SHARE = os.path.join(ROOT, "scripts", "slvt_share.py")

# Chain 0 on clk: three flops, the second behind a clock gate, with an
# inverter pair in front of the third.  Chain 1 on reg_clk: two flops and a
# buffer before scan_out.
SMALL_NETLIST = r"""
module chain_pair (clk, reg_clk, rst_n, reg_rst_n, scan_en, scan_mode, data, scan_in, scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_en;
 input scan_mode;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q1_bar;
 wire q1_again;
 wire gated_clk;
 wire r0;
 wire r1;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(data), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core.stage[0]$_DFF_P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_core.stage[1]$_DFF_P_  (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_SL hold1 (.A(q1), .Y(q1_bar));
 INVx1_ASAP7_75t_R hold2 (.A(q1_bar), .Y(q1_again));
 SDFHx2_ASAP7_75t_SL \u_core.stage[2]$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_again), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_regs.held[0]$_DFF_P_  (.CLK(reg_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(r0));
 SDFHx1_ASAP7_75t_R \u_regs.held[1]$_DFF_P_  (.CLK(reg_clk), .D(r0), .SE(scan_en), .SI(r0), .QN(r1));
 BUFx2_ASAP7_75t_R output1 (.A(r1), .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_SL PHY_TAP_0 ();
 TAPCELL_ASAP7_75t_SL PHY_TAP_1 ();
endmodule
"""

SMALL_CHAINS = [
    (0, 0, "u_core.stage[0]$_DFF_P_", "clk"),
    (0, 1, "u_core.stage[1]$_DFF_P_", "clk"),
    (0, 2, "u_core.stage[2]$_DFF_P_", "clk"),
    (1, 0, "u_regs.held[0]$_DFF_P_", "reg_clk"),
    (1, 1, "u_regs.held[1]$_DFF_P_", "reg_clk"),
]


def write_case(folder, netlist=SMALL_NETLIST, chains=SMALL_CHAINS):
    netlist_path = folder / "chain_pair.v"
    netlist_path.write_text(netlist)
    map_path = folder / "chains.tsv"
    rows = ["chain\tposition\tinstance\tclock\tedge"]
    rows += [f"{chain}\t{position}\t{name}\t{clock}\tH" for chain, position, name, clock in chains]
    map_path.write_text("\n".join(rows) + "\n")
    return netlist_path, map_path


def run_scan(folder, *options, netlist=SMALL_NETLIST, chains=SMALL_CHAINS):
    netlist, chains = write_case(folder, netlist, chains)
    command = [sys.executable, SCAN_SHIFT, str(netlist), "--chains", str(chains),
               "--work", str(folder / "work"), "--margin", "40", *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


# A metal-only change takes spare flop 0 of group 00 as a reg_clk register
# between the two flops of chain 1. Spare flop 1 stays tied.
TAKEN_NETLIST = SMALL_NETLIST.replace(
    " wire r1;\n", " wire r1;\n wire taken_q;\n wire spare_00_low;\n").replace(
    ".D(r0), .SE(scan_en), .SI(r0), .QN(r1)", ".D(r0), .SE(scan_en), .SI(taken_q), .QN(r1)").replace(
    "endmodule", """ SDFHx1_ASAP7_75t_R spare_00_flop0 (.CLK(reg_clk), .D(data), .SE(scan_en), .SI(r0), .QN(taken_q));
 SDFHx1_ASAP7_75t_R spare_00_flop1 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
 TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_low));
endmodule""")

TAKEN_CHAINS = SMALL_CHAINS[:4] + [(1, 1, "spare_00_flop0", "reg_clk"),
                                   (1, 2, "u_regs.held[1]$_DFF_P_", "reg_clk")]


def write_taken(folder, names):
    rows = ["instance\tmaster\tgroup\tfunction"]
    rows += [f"{name}\tSDFHx1_ASAP7_75t_R\t00\tstatus_hold" for name in names]
    (folder / "spares_taken.tsv").write_text("\n".join(rows) + "\n")


# ============================================================================
# Scan shift
# ============================================================================

def test_small_chains_pass(tmp_path):
    result = run_scan(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan shift PASS: 2 chains (1 on clk, 1 on reg_clk), lengths 2 to 3" in result.stdout


def test_skipped_stage_fails_in_simulation(tmp_path):
    result = run_scan(tmp_path, "--fault", "skip")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: follows scan_in after 2 stages, not inverted" in result.stdout


def test_crossed_chains_fail_in_simulation(tmp_path):
    result = run_scan(tmp_path, "--fault", "swap")
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.count("FAIL: follows") == 2


def test_chain_over_limit_fails(tmp_path):
    result = run_scan(tmp_path, "--max-length", "2", "--structure-only")
    assert result.returncode == 1
    assert "chain 0 has 3 flops, more than 2" in result.stdout


def test_map_with_wrong_clock_fails(tmp_path):
    chains = [row if row[0] == 0 else row[:3] + ("clk",) for row in SMALL_CHAINS]
    netlist, map_path = write_case(tmp_path, chains=chains)
    result = subprocess.run([sys.executable, SCAN_SHIFT, str(netlist), "--chains", str(map_path),
                             "--work", str(tmp_path / "work"), "--structure-only"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "is clocked by port reg_clk, not clk" in result.stdout


def test_missing_simulator_cannot_pass(tmp_path):
    result = run_scan(tmp_path, "--simulator", "no-such-simulator {top} {files}")
    assert result.returncode == 2
    assert "CANNOT RUN" in result.stdout


def test_scan_enable_not_from_port_fails(tmp_path):
    netlist = SMALL_NETLIST.replace(".D(r0), .SE(scan_en)", ".D(r0), .SE(1'b1)")
    netlist_path, map_path = write_case(tmp_path, netlist=netlist)
    result = subprocess.run([sys.executable, SCAN_SHIFT, str(netlist_path), "--chains", str(map_path),
                             "--work", str(tmp_path / "work"), "--structure-only"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "SE of u_regs.held[1]$_DFF_P_ comes from nothing (1'b1), not port scan_en" in result.stdout


# ============================================================================
# Spare flops taken by a change
# ============================================================================

def test_taken_flop_in_chain_passes(tmp_path):
    write_taken(tmp_path, ["spare_00_flop0"])
    result = run_scan(tmp_path, netlist=TAKEN_NETLIST, chains=TAKEN_CHAINS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan shift PASS: 2 chains (1 on clk, 1 on reg_clk), lengths 3 to 3, 6 flops" in result.stdout


def test_taken_flop_left_out_fails(tmp_path):
    write_taken(tmp_path, ["spare_00_flop0"])
    result = run_scan(tmp_path, "--fault", "taken", netlist=TAKEN_NETLIST, chains=TAKEN_CHAINS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "taken spare flop spare_00_flop0 (SDFHx1_ASAP7_75t_R) is on no chain" in result.stdout
    assert "FAIL: follows scan_in after 3 stages, inverted" in result.stdout


def test_change_without_taken_list_cannot_run(tmp_path):
    result = run_scan(tmp_path, "--structure-only", netlist=TAKEN_NETLIST, chains=TAKEN_CHAINS)
    assert result.returncode == 2, result.stdout
    assert "the chain map lists spare flop spare_00_flop0" in result.stdout


def test_wired_spare_flop_not_named_fails(tmp_path):
    write_taken(tmp_path, [])
    result = run_scan(tmp_path, "--structure-only", netlist=TAKEN_NETLIST, chains=SMALL_CHAINS)
    assert result.returncode == 1, result.stdout
    assert "spare flop spare_00_flop0 is wired (CLK on reg_clk, D on data, QN on taken_q, " \
           "SE on scan_en, SI on r0) but not named as taken" in result.stdout


# ============================================================================
# SLVT share
# ============================================================================

def share_netlist(counts):
    lines = ["module top (a, y);", " input a;", " output y;"]
    index = 0
    for cell, count in counts.items():
        for _ in range(count):
            pins = "" if cell.startswith(("TAPCELL", "FILLER", "DECAP")) else ".A(a), .Y(y)"
            lines.append(f" {cell} cell{index} ({pins});")
            index += 1
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_share(tmp_path, counts):
    path = tmp_path / "share.v"
    path.write_text(share_netlist(counts))
    return subprocess.run([sys.executable, SLVT_SHARE, str(path)], capture_output=True,
                          text=True, timeout=60)


def test_share_at_limit_passes(tmp_path):
    result = run_share(tmp_path, {"BUFx2_ASAP7_75t_SL": 7, "BUFx2_ASAP7_75t_R": 18,
                                  "TAPCELL_ASAP7_75t_SL": 40, "DECAPx2_ASAP7_75t_SL": 5})
    assert result.returncode == 0, result.stdout
    assert "SLVT share PASS: 28.00% of 25 standard cells (7 SLVT)" in result.stdout
    assert "40 TAPCELL" in result.stdout


def test_share_over_limit_fails(tmp_path):
    result = run_share(tmp_path, {"BUFx2_ASAP7_75t_SL": 8, "INVx1_ASAP7_75t_L": 17})
    assert result.returncode == 1, result.stdout
    assert "SLVT share FAIL: 32.00%" in result.stdout


def test_share_without_cells_cannot_pass(tmp_path):
    result = run_share(tmp_path, {"TAPCELL_ASAP7_75t_R": 3})
    assert result.returncode == 2

