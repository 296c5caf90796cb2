#!/usr/bin/env python3
# ============================================================================
# usercode_check.py    Bitstream USERCODE against the VERSION register
# ============================================================================

import re
import sys
from pathlib import Path

VERSION_LINE = re.compile(r"localparam\s+logic\s*\[31:0\]\s*VERSION_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")

# ISC_PROGRAM_USERCODE is opcode 0xC2, three operand bytes (bit 7 of the first
# asks for a CRC) and the 32-bit code, most significant byte first. ecppack
# writes it once, after the frames, behind a dummy byte.
USERCODE_COMMAND = re.compile(rb"\xff\xc2[\x00\x80]\x00\x00(.{4})", re.DOTALL)


def version(package):
    found = VERSION_LINE.findall(Path(package).read_text())
    if len(found) != 1:
        raise ValueError(f"{package}: expected one VERSION_VALUE, found {len(found)}")
    return int(found[0].replace("_", ""), 16)


def usercodes(bitstream):
    data = Path(bitstream).read_bytes()
    return [int.from_bytes(match.group(1), "big") for match in USERCODE_COMMAND.finditer(data)]


def main(argv):
    if len(argv) != 2:
        print("usage: flow/usercode_check.py BITSTREAM HOST_PACKAGE")
        return 2
    try:
        expected = version(argv[1])
        codes = usercodes(argv[0])
    except (OSError, ValueError) as error:
        print(f"usercode_check: FAIL: {error}")
        return 1
    if len(codes) != 1:
        print(f"usercode_check: FAIL: {len(codes)} USERCODE commands in {argv[0]}, expected one")
        return 1
    verdict = "PASS" if codes[0] == expected else "FAIL"
    print(f"usercode_check: {verdict}: USERCODE 0x{codes[0]:08X}, VERSION 0x{expected:08X}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
