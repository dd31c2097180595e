#!/usr/bin/env python3
# ==============================================================================
# make_probe_bench.py : chip bench copy with the probe monitor and test
# ==============================================================================
"""Usage: make_probe_bench.py BENCH_IN BENCH_OUT PROBE_TEST_FILE

Writes a copy of the chip bench with an instance of bist_probe_monitor, the
text of PROBE_TEST_FILE before the bench's sequence, and the test name
"probe" with a watchdog long enough for a sweep.
"""

import sys

MONITOR_ANCHOR = "  // Frame outputs change only as out_clk falls"
TESTS_ANCHOR = "  // ============================================================================\n  // Sequence\n"
TEST_CASE_ANCHOR = '      "bist":        test_bist();\n'
WATCHDOG_ANCHOR = '      "range":    watchdog_us = 30000;\n'


def cannot_run(message):
    print("make_probe_bench: cannot run: %s" % message, file=sys.stderr)
    sys.exit(1)


# Each anchor must occur exactly once, or the copy is not the probe bench
def insert(text, anchor, before="", after=""):
    if text.count(anchor) != 1:
        cannot_run("the bench holds %d copies of %r" % (text.count(anchor), anchor.strip()))
    return text.replace(anchor, before + anchor + after)


def main():
    if len(sys.argv) != 4:
        cannot_run(__doc__.strip())
    bench_in, bench_out, tests_file = sys.argv[1:]
    try:
        text = open(bench_in).read()
        tests = open(tests_file).read()
    except OSError as error:
        cannot_run(str(error))

    text = insert(text, MONITOR_ANCHOR, before="  bist_probe_monitor u_probe ();\n\n")
    text = insert(text, TESTS_ANCHOR, before=tests + "\n")
    text = insert(text, TEST_CASE_ANCHOR, after='      "probe":       test_probe();\n')
    text = insert(text, WATCHDOG_ANCHOR, after='      "probe":    watchdog_us = 2000000;\n')

    with open(bench_out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
