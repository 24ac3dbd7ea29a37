import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as model

DEFAULT_CASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "full")


def sent_data(stem, field_count):
    words = model.read_hex(f"{stem}.data.hex")
    if len(words) != model.CODES * field_count:
        raise ValueError(f"{stem}.data.hex: {len(words)} words for {field_count} fields")
    fields = []
    for f in range(field_count):
        codes = {}
        for code in range(model.CODES):
            word = words[model.CODES * f + code]
            codes[code] = [(-1 if word >> (2 * i + 1) & 1 else 1, -1 if word >> (2 * i) & 1 else 1)
                           for i in range(model.SYMBOLS)]
        fields.append(codes)
    return fields


def count_errors(results, data):
    errors = 0
    bits = 0
    for result, sent in zip(results, data):
        for code, decisions in result.decisions.items():
            for (d_i, d_q), (t_i, t_q) in zip(decisions, sent[code]):
                errors += (d_i != t_i) + (d_q != t_q)
                bits += 2
    return errors, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", default=DEFAULT_CASE)
    parser.add_argument("--no-regen", action="store_true",
                        help="detect the SIC run without subtraction (must make this check fail)")
    args = parser.parse_args()

    try:
        sets, beat_count = model.read_case(args.case)
        data = sent_data(args.case, 2 * len(sets))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read case: {error}")
        return 1

    plain = model.expected_beats(sets, subtract=False)
    sic = model.expected_beats(sets, subtract=not args.no_regen)
    plain_errors, bits = count_errors(plain, data)
    sic_errors, _ = count_errors(sic, data)
    print(f"case {os.path.basename(args.case)}: {bits} decision bits")
    print(f"decision errors without subtraction {plain_errors}")
    print(f"decision errors in SIC order        {sic_errors}")

    # committed expectation must be the SIC run
    failures = []
    words = [beat.word() for result in sic for beat in result.beats]
    if model.read_hex(f"{args.case}.syms.hex") != words or len(words) != beat_count:
        failures.append("committed syms.hex is not the SIC result")

    # SIC must remove at least three quarters of the errors
    if bits == 0:
        failures.append("no active code, nothing to compare")
    if plain_errors == 0:
        failures.append("no decision errors without subtraction, the case shows nothing")
    if sic_errors > 0 and 4 * sic_errors > plain_errors:
        failures.append(f"SIC leaves {sic_errors} of {plain_errors} errors")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS cancellation removes the decision errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
