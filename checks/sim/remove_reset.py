#!/usr/bin/env python3
import re
import sys

RESET_IF = re.compile(r"\bif\s*\(\s*!\s*\w*rst_n\w*\s*\)")


def reset_assignments(lines, register):
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    found = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if not RESET_IF.search(line):
            number += 1
            continue
        if re.search(r"\bbegin\b", line[RESET_IF.search(line).end():]):
            depth = 1
            number += 1
            while number < len(lines) and depth > 0:
                for word in re.findall(r"\b(begin|end)\b", lines[number]):
                    depth += 1 if word == "begin" else -1
                    if depth == 0:
                        break
                if depth > 0 and assignment.match(lines[number]):
                    found.append(number)
                number += 1
        else:
            number += 1
            if number < len(lines) and assignment.match(lines[number]):
                found.append(number)
    return found


def main():
    if len(sys.argv) != 4:
        print("usage: remove_reset.py RTL_FILE REGISTER COPY")
        return 1
    source, register, copy = sys.argv[1:]
    lines = open(source).read().split("\n")
    found = reset_assignments(lines, register)
    if len(found) != 1:
        print(f"{register} has {len(found)} reset assignments in {source}, expected one")
        return 1

    # the register holds its value through the reset instead
    number = found[0]
    lines[number] = re.sub(r"<=.*;", f"<= {register};", lines[number])
    with open(copy, "w") as output:
        output.write("\n".join(lines))
    print(f"{copy}: {source} with {register} holding through reset (line {number + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
