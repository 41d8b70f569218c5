#!/usr/bin/env python3
"""Bad input of the density check: a 100 x 100 um block whose met1 covers 70%."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
top.shapes(layout.layer(235, 4)).insert(db.DBox(0, 0, 100, 100))
top.shapes(layout.layer(68, 20)).insert(db.DBox(0, 0, 70, 100))
layout.write(sys.argv[1])
