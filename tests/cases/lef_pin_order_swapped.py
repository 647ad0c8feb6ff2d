#!/usr/bin/env python3
"""Writes a slice abstract with one lane on each notch edge, in0_sop and in0_ready swapped."""

import sys

FIELDS = ["valid", "sop", "ready"] + [f"data[{bit}]" for bit in range(64)]
NOTCH_X, NOTCH_Y = 323.19, 133.38

ingress = ["rst_n"] + [f"in0_{field}" for field in FIELDS]
ingress[2], ingress[3] = ingress[3], ingress[2]
egress = ["clk"] + [f"out0_{field}" for field in FIELDS]

lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
         "END UNITS", "", "MACRO xbar_slice", "  CLASS BLOCK ;", "  SIZE 484.785 BY 266.76 ;"]
for index, name in enumerate(ingress):
    y = NOTCH_Y + 1.0 + 0.144 * index
    lines += [f"  PIN {name}", "    PORT", "      LAYER M4 ;",
              f"        RECT {NOTCH_X - 0.28:.3f} {y - 0.012:.3f} {NOTCH_X - 0.08:.3f} {y + 0.012:.3f} ;",
              "    END", f"  END {name}"]
for index, name in enumerate(egress):
    x = NOTCH_X + 1.0 + 0.144 * index
    lines += [f"  PIN {name}", "    PORT", "      LAYER M5 ;",
              f"        RECT {x - 0.012:.3f} {NOTCH_Y - 0.28:.3f} {x + 0.012:.3f} {NOTCH_Y - 0.08:.3f} ;",
              "    END", f"  END {name}"]
lines += ["END xbar_slice", "", "END LIBRARY"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
