import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--design", required=True, help="the released design description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.PurePosixPath(args.root)
    design = json.loads(pathlib.Path(args.design).read_text())
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not (pathlib.Path(args.root) / name).exists():
            raise SystemExit(f"eco design: {name} is not in {args.root}")
    design["generated_by"] = "python3 flow/eco_design.py from " + args.design
    design["files"] = [str(root / name) for name in design["files"]]
    design["bench"]["files"] = [str(root / name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [str(root / name) for name in design["bench"]["data"]]
    design["model"] = str(root / design["model"])

    # The bench reads tests/cases/TEST from the project's root unless told otherwise.
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        test = plusargs.split("+test=")[1].split()[0]
        runs.append(f"{plusargs} +case={root / 'tests/cases' / test}")
    design["bench"]["plusargs"] = runs
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
