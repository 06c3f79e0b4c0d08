#!/usr/bin/env python3
import pathlib
import sys
import tempfile

import gen_cases


def listing(folder):
    return {path.relative_to(folder) for path in folder.rglob("*") if path.is_file()}


def main():
    committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder)
        gen_cases.generate(fresh)
        expected = listing(fresh)
        present = listing(committed)
        faults = [f"missing {name}" for name in sorted(expected - present)]
        faults += [f"not generated {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            new = (fresh / name).read_text().splitlines()
            old = (committed / name).read_text().splitlines()
            if new != old:
                line = next((number for number, pair in enumerate(zip(new, old), 1) if pair[0] != pair[1]),
                            min(len(new), len(old)) + 1)
                faults.append(f"differs {name} from line {line}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"model check FAIL: {len(faults)} files differ from the model")
        return 1
    print(f"model check PASS: {len(expected)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
