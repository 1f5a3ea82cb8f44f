import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import register_model  # noqa: E402


def check_page(path):
    """The figure that the testbench expects on a page against the register model's on the page that it printed."""
    if not any("ended after its tables" in text for text in open(path)):
        print(f"FAIL {path}: the run did not end after its tables")
        return False
    (name, lines, first_line, last_line, expected), entries = register_model.read_bench_log(path)
    first_take, last_take = register_model.simulate(lines, entries)
    figure = register_model.window_figure(first_take, last_take, first_line, last_line)
    verdict = "PASS" if figure == expected else "FAIL"
    print(f"{verdict} {name}: register model {figure}, testbench expects {expected}")
    return figure == expected


def seed_summary(folder, seeds):
    """Seed sweep: the model's figure on each seed's page against the figure that the RTL run printed."""
    failed = 0
    worst = 0.0
    print(f"{'seed':>5} {'model':>6} {'RTL':>6} {'RTL/model':>10}  run")
    for seed in seeds:
        model_log = os.path.join(folder, f"model_{seed}.txt")
        run_log = os.path.join(folder, f"run_{seed}.log")
        model = rtl = None
        for text in open(model_log) if os.path.exists(model_log) else []:
            if text.startswith("MODEL FIGURE"):
                model = int(text.split()[3].rstrip(","))
        passed = False
        for text in open(run_log) if os.path.exists(run_log) else []:
            if text.startswith("FIGURE dots_per_kcycle "):
                rtl = int(text.split()[2])
            if text.strip() == "BENCH PASS":
                passed = True
        if model is None or rtl is None:
            print(f"{seed:>5} no figure in {model_log} or {run_log}")
            failed += 1
            continue
        ratio = rtl / model - 1.0
        worst = max(worst, abs(ratio))
        failed += 0 if passed else 1
        print(f"{seed:>5} {model:>6} {rtl:>6} {100 * ratio:>+9.2f}%  {'BENCH PASS' if passed else 'FAIL'}")
    print(f"largest difference {100 * worst:.2f}% over {len(seeds)} seeds")
    return failed == 0


def main():
    if sys.argv[1] == "--seeds":
        ok = seed_summary(sys.argv[2], [int(seed) for seed in sys.argv[3:]])
        print("MODEL SEEDS PASS" if ok else "MODEL SEEDS FAIL")
        return 0 if ok else 1
    ok = all([check_page(path) for path in sys.argv[1:]])
    print("MODEL CHECK PASS" if ok else "MODEL CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
