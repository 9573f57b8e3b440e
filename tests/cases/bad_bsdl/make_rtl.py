"""Writes a copy of the boundary-scan RTL in which spi_cs_n's cell captures
spi_sclk, so that spi_sclk has two cells and spi_cs_n none."""

import shutil
import sys
from pathlib import Path

rtl = Path(sys.argv[1])
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in ("cinnabar.sv", "rlp_tap.sv"):
    shutil.copy(rtl / name, out / name)
text = (rtl / "rlp_bsr.sv").read_text()
wrong = text.replace("assign parallel[1] = spi_cs_n;", "assign parallel[1] = spi_sclk;")
if wrong == text:
    sys.exit("make_rtl: no capture of spi_cs_n in cell 1")
(out / "rlp_bsr.sv").write_text(wrong)
