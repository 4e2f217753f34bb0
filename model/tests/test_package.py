import re
from pathlib import Path

from rdo_model import DQSCALE, DST4, HEADER_FIELDS, QSCALE, REFRESH_WORDS
from rdo_model.transform import DCT32_HALF

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "rdo_pkg.sv"


def package_text():
    return PACKAGE.read_text()


def function_body(name):
    text = package_text()
    start = text.index(f"] {name}(")
    return text[start:text.index("endfunction", start)]


def number_rows(text):
    return [[int(v) for v in re.findall(r"-?\d+", row)] for row in re.findall(r"'\{([-\d, ]+)\}", text)]


def test_dct_and_dst_tables_match_the_package():
    assert number_rows(function_body("dct_coef")) == [list(row) for row in DCT32_HALF]
    assert number_rows(function_body("dst_coef")) == [list(row) for row in DST4]


def test_scales_match_the_package():
    quant = [int(v) for v in re.findall(r"return 15'd(\d+)", function_body("quant_scale"))]
    dequant = [int(v) for v in re.findall(r"return 7'd(\d+)", function_body("dequant_scale"))]
    assert quant == list(QSCALE)
    assert dequant == list(DQSCALE)


def test_header_fields_match_the_package():
    text = package_text()
    for name, (low, _) in HEADER_FIELDS.items():
        assert re.search(rf"localparam int HDR_{name.upper()} = {low};", text), name
    assert re.search(rf"localparam int REFRESH_WORDS = {REFRESH_WORDS};", text)
