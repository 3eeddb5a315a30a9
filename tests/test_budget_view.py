"""Budget views (scripts/budget_view.py) on a small model written here"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "budget_view.py"

LOADS = "1.00000, 2.00000, 4.00000, 8.00000"


def arc(kind, rise, fall):
    if kind == "rising_edge":
        return f"""      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("{LOADS}");
          values("{rise}");
        }}
        rise_transition(template_1) {{
          index_1("{LOADS}");
          values("10.00000,20.00000,40.00000,80.00000");
        }}
        cell_fall(template_1) {{
          index_1("{LOADS}");
          values("{fall}");
        }}
        fall_transition(template_1) {{
          index_1("{LOADS}");
          values("10.00000,20.00000,40.00000,80.00000");
        }}
      }}
"""
    return f"""      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        rise_constraint(scalar) {{
          values("{rise}");
        }}
        fall_constraint(scalar) {{
          values("{fall}");
        }}
      }}
"""


def model(extra=""):
    return f"""library (rrb_port_SS) {{
  time_unit : "1ps";
  cell ("rrb_port") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("250.00000");
        }}
      }}
    }}
    pin("st_a") {{
      direction : output;
{arc("rising_edge", "400.00000,402.00000,406.00000,414.00000", "398.00000,400.00000,404.00000,412.00000")}    }}
    pin("st_b") {{
      direction : output;
{arc("rising_edge", "500.00000,502.00000,506.00000,514.00000", "500.00000,502.00000,506.00000,514.00000")}    }}
    pin("rp_a") {{
      direction : input;
{arc("hold_rising", "100.00000", "90.00000")}{arc("setup_rising", "-100.00000", "-90.00000")}    }}
{extra}  }}
}}
"""


TABLE = """port,direction,kind,value_ps,load_ff,note
st_a,output,arc,450.000,4,
st_b,output,arc,450.000,4,
rp_a,input,none,80.000,,setup that the budget implies; the model is kept
scan_en,input,none,,,held by case analysis in both modes
"""


def run(tmp_path, side, text=None, table=TABLE):
    (tmp_path / "model.lib").write_text(text if text is not None else model())
    (tmp_path / "budgets.csv").write_text(table)
    out = tmp_path / "budget.lib"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--model", str(tmp_path / "model.lib"),
         "--budgets", str(tmp_path / "budgets.csv"), "--side", side, "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def values_of(text, pin, table):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"{table}("):]
    line = block[block.index("values("):].split("\n")[0]
    return [float(value) for value in line.split('"')[1].split(",")]


def test_slow_side_raises_a_fast_output_to_its_budget(tmp_path):
    result, out = run(tmp_path, "max")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "library (rrb_port_budget_SS)" in text
    # st_a: 406 ps at 4 fF, so +44 ps on every rise entry, +46 on the fall
    assert values_of(text, "st_a", "cell_rise") == [444.0, 446.0, 450.0, 458.0]
    assert values_of(text, "st_a", "cell_fall") == [444.0, 446.0, 450.0, 458.0]
    # Transitions and the slower st_b keep the model
    assert values_of(text, "st_a", "rise_transition") == [10.0, 20.0, 40.0, 80.0]
    assert values_of(text, "st_b", "cell_rise") == [500.0, 502.0, 506.0, 514.0]
    # The input's row is 'none': its checks keep the model
    assert values_of(text, "rp_a", "rise_constraint") == [100.0]
    assert "4 tables changed" not in result.stdout
    assert "2 tables changed on the max side" in result.stdout


def test_fast_side_lowers_a_slow_output_to_its_budget(tmp_path):
    result, out = run(tmp_path, "min")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert values_of(text, "st_a", "cell_rise") == [400.0, 402.0, 406.0, 414.0]
    assert values_of(text, "st_b", "cell_rise") == [444.0, 446.0, 450.0, 458.0]


def test_input_setup_and_hold_rise_to_a_budget_row(tmp_path):
    table = TABLE.replace("rp_a,input,none,80.000", "rp_a,input,setup,80.000")
    result, out = run(tmp_path, "max", table=table)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # setup_rising follows hold_rising in the pin: its values are the second pair
    setup = text[text.index("setup_rising"):]
    assert 'values("80.00000")' in setup.split("}")[0] + setup.split("}")[1]
    assert values_of(text, "rp_a", "rise_constraint") == [100.0]


def test_output_without_row_fails(tmp_path):
    table = "\n".join(line for line in TABLE.split("\n") if not line.startswith("st_b"))
    result, _ = run(tmp_path, "max", table=table)
    assert result.returncode == 1
    assert "st_b: a rising_edge arc with no row in the budget table" in result.stderr


def test_row_without_arc_fails(tmp_path):
    result, _ = run(tmp_path, "max", table=TABLE + "st_gone,output,arc,450.000,4,\n")
    assert result.returncode == 1
    assert "match no arc of the model" in result.stderr


def test_unreadable_table_fails(tmp_path):
    text = model().replace("400.00000,402.00000", "400.00000,4o2.00000")
    result, _ = run(tmp_path, "max", text=text)
    assert result.returncode == 1
    assert "not a list of numbers" in result.stderr


def test_other_arc_kind_fails(tmp_path):
    extra = f"""    pin("st_c") {{
      direction : output;
{arc("falling_edge", "1.0", "1.0")}    }}
"""
    result, _ = run(tmp_path, "max", text=model(extra),
                    table=TABLE + "st_c,output,arc,450.000,4,\n")
    assert result.returncode == 1
    assert "a falling_edge arc, which this script does not edit" in result.stderr


def test_arc_against_wrong_budget_kind_fails(tmp_path):
    table = TABLE.replace("st_a,output,arc", "st_a,output,setup")
    result, _ = run(tmp_path, "max", table=table)
    assert result.returncode == 1
    assert "st_a: a rising_edge arc against a setup budget" in result.stderr
