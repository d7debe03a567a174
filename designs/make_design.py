import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RUNS = ["workload", "rates", "core_reset", "smp_reset", "resets", "descriptors", "spi_taps", "modulations",
        "bist", "edges", "exact", "test_reset"]
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def sources(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


def bench_files():
    with open(ROOT / "tb/bench.f") as listing:
        return [line.strip() for line in listing if line.strip() and not line.startswith("#")]


def design(top):
    common = sources("rtl/common")
    demod = sources("rtl/demod")
    chip = sources("rtl/chip")
    files = common + demod if top == "brx_demod" else common + demod + chip
    bench = {"top": "brx_chip_tb", "files": bench_files(), "inc": [], "data": ["tests/cases"], "seconds": 40,
             "plusargs": [f"+test={run}" for run in RUNS]}
    if top == "brx_demod":
        bench["files"] = chip + bench["files"]
        bench["instance"] = "dut.u_demod0"
    clocks = [{"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692}]
    more_resets = []
    if top == "brx_chip":
        clocks += [{"port": "smp_clk", "period_ns": 12.207, "target_ns": 12.207},
                   {"port": "spi_sclk", "period_ns": 40.0, "target_ns": 40.0}]
        more_resets = [{"port": "smp_rst_n", "active": "low", "sync": False}]
    return {
        "generated_by": "python3 designs/make_design.py",
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/receiver.py",
        "macros": MACROS if top == "brx_demod" else MACROS + ["brx_demod"],
        "platform": "ihp-sg13g2",
        "flow": {"config": f"flow/{'demod' if top == 'brx_demod' else 'chip'}.mk",
                 "sdc": [f"constraints/{top}_{mode}.sdc" for mode in ("func", "shift", "bist")]},
        "goal": {"figure": "bench_channel_ksym_s", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


if __name__ == "__main__":
    for top in sys.argv[1:] or ["brx_demod", "brx_chip"]:
        text = json.dumps(design(top), indent=2) + "\n"
        (ROOT / "designs" / f"{top}.json").write_text(text)
