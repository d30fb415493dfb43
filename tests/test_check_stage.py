import importlib.util
import pathlib

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "check_stage.py"
spec = importlib.util.spec_from_file_location("check_stage", SCRIPT)
check_stage = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_stage)


def test_spare_flops_alone_pass():
    lines = ["Warning: There are 2 unclocked register/latch pins.",
             "  spare_g00_flop_mclk_0/CLK", "  spare_g00_flop_cclk_0/CLK"]
    assert check_stage.setup_warnings(lines, True) == []


def test_unclocked_register_beside_spares_fails():
    lines = ["Warning: There are 2 unclocked register/latch pins.",
             "  spare_g00_flop_mclk_0/CLK", "  u_regs.mode_q/CLK"]
    problems = check_stage.setup_warnings(lines, True)
    assert "check_setup: u_regs.mode_q/CLK" in problems
    assert not any("spare_" in problem for problem in problems)


def test_unconstrained_spare_endpoint_still_fails():
    lines = ["Warning: There are 1 unconstrained endpoints.", "  spare_g00_flop_mclk_0/D"]
    assert check_stage.setup_warnings(lines, True) != []
