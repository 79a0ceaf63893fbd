import importlib
import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))


def main():
    failures = 0
    count = 0
    for name in sorted(os.listdir(HERE)):
        if not (name.startswith("test_") and name.endswith(".py")):
            continue
        module = importlib.import_module(name[:-3])
        for test in sorted(item for item in dir(module) if item.startswith("test_")):
            count += 1
            try:
                getattr(module, test)()
                print(f"PASS {name}::{test}")
            except Exception:
                failures += 1
                print(f"FAIL {name}::{test}")
                traceback.print_exc()
    print(f"{count - failures} passed, {failures} failed")
    return 1 if failures or count == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
