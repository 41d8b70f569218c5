"""Print preprocessed SystemVerilog from stdin one token a line."""
import re
import sys

# Longest operators first, so that "&&" never reads as "& &"
OPERATORS = sorted("""
<<<= >>>= <<< >>> <<= >>= === !== ==? !=? <-> |-> |=> ->> ** << >> == != <= >= && || ~& ~| ~^ ^~
++ -- += -= *= /= %= &= |= ^= -> :: +: -: .* '{ ## (* *)
""".split(), key=len, reverse=True)

TOKEN = re.compile("|".join([
    r'"(?:\\.|[^"\\])*"',
    r"\\\S+",
    r"[A-Za-z_][A-Za-z0-9_$]*",
    r"\$[A-Za-z0-9_$]+",
    r"[0-9][0-9_]*(?:\.[0-9_]+)?(?:[eE][+-]?[0-9_]+)?",
    r"'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+",
    r"'[01xXzZ]",
    "|".join(re.escape(operator) for operator in OPERATORS),
    r"\S",
]))


def main():
    text = sys.stdin.read()
    for token in TOKEN.findall(text):
        print(re.sub(r"\s+", "", token) if token.startswith("'") else token)


if __name__ == "__main__":
    main()
