"""Copies the patched RTL and inverts, in the copy, the rule of ECC_ERR_AT for a clearing write and
an error beat in one core cycle. The copy's capture line picks the rule at run time by the plusarg
+sweep_rule: 0 the design's own, 1 'capture' (a beat in the clear's cycle is taken only if nothing
was held before), 2 'clear-first' (the clear wins and the beat is lost). Used by
make bench-error-capture-mutants (run B-4); the design's files are left as they are."""
import argparse
import pathlib
import shutil

RULE = "  assign error_capture = error_beat && (!error_at_valid || (perform && clear_error_at));\n"
MUTANT = """  int unsigned sweep_rule = 0;
  initial if (!$value$plusargs("sweep_rule=%d", sweep_rule)) sweep_rule = 0;
  assign error_capture = sweep_rule == 1 ? error_beat && !error_at_valid
                       : sweep_rule == 2 ? error_beat && !error_at_valid && !(perform && clear_error_at)
                       : error_beat && (!error_at_valid || (perform && clear_error_at));
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--out", required=True, help="folder of the copy, replaced")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.rtl, out)
    regs = out / "eba_regs.sv"
    text = regs.read_text()
    if text.count(RULE) != 1:
        raise SystemExit(f"sweep_mutant: the capture rule occurs {text.count(RULE)} times in {regs}, not once")
    regs.write_text(text.replace(RULE, MUTANT))


if __name__ == "__main__":
    main()
