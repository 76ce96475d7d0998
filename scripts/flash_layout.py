#!/usr/bin/env python3
"""Check the boot flash image against the layout of the interface specification."""

import argparse
import os
import subprocess
import sys
import tempfile

FLASH_BYTES = 0x1000000
GOLDEN_START, GOLDEN_END = 0x000000, 0x7F0000
UPDATE_START, UPDATE_END = 0x800000, 0xFF0000
FLAG_START = 0xFF0000
PREAMBLE = b"\xff\xff\xbd\xb3"
# ecpmulti puts a header and padding ahead of each preamble
HEADER_LIMIT = 0x1000


def expected_body(config, boot_address, scratch):
    """The bitstream from its preamble on, as ecppack builds it with this next boot address."""
    bitstream = os.path.join(scratch, f"{os.path.basename(config)}.{boot_address:x}.bit")
    subprocess.run(["ecppack", "--bootaddr", f"0x{boot_address:x}", "--input", config, "--bit", bitstream],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    data = open(bitstream, "rb").read()
    start = data.find(PREAMBLE)
    if start < 0:
        raise ValueError(f"{bitstream}: no preamble")
    return data[start:]


def check_image(flash, name, start, end, body, errors):
    preamble = flash.find(PREAMBLE, start, start + HEADER_LIMIT)
    if preamble < 0:
        errors.append(f"{name}: no preamble within 0x{HEADER_LIMIT:x} bytes of 0x{start:06x}")
        return None
    image_end = preamble + len(body)
    if flash[preamble:image_end] != body:
        errors.append(f"{name}: bitstream at 0x{preamble:06x} differs from the expected one")
    if image_end > end:
        errors.append(f"{name}: ends at 0x{image_end:06x}, past its region end 0x{end:06x}")
    print(f"{name:8s} 0x{start:06x}  preamble 0x{preamble:06x}  end 0x{image_end:06x}  region end 0x{end:06x}")
    return image_end


def erased(flash, start, end):
    return all(byte == 0xFF for byte in flash[start:end])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flash")
    parser.add_argument("--golden", required=True, help="routed configuration of the golden image")
    parser.add_argument("--update", required=True, help="routed configuration of the update image")
    arguments = parser.parse_args()

    flash = open(arguments.flash, "rb").read()
    errors = []
    if len(flash) != FLASH_BYTES:
        errors.append(f"image is {len(flash)} bytes, the flash holds {FLASH_BYTES}")

    with tempfile.TemporaryDirectory() as scratch:
        golden = expected_body(arguments.golden, UPDATE_START, scratch)
        update = expected_body(arguments.update, 0, scratch)

    golden_end = check_image(flash, "golden", GOLDEN_START, GOLDEN_END, golden, errors)
    update_end = check_image(flash, "update", UPDATE_START, UPDATE_END, update, errors)

    if golden_end is not None and not erased(flash, golden_end, UPDATE_START):
        errors.append(f"bytes between the golden image and 0x{UPDATE_START:06x} are not erased")
    if update_end is not None and not erased(flash, update_end, FLAG_START):
        errors.append(f"bytes between the update image and the flag sector are not erased")
    if not erased(flash, FLAG_START, FLASH_BYTES):
        errors.append("flag sector is not erased, so the trial flag may be set")

    for error in errors:
        print(f"flash layout: {error}", file=sys.stderr)
    print(f"flash layout: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
