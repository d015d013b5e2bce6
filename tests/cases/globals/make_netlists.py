#!/usr/bin/env python3
"""Writes the small netlists of the global network cases into the folder given."""
import json
import os
import sys

DCCA_DIRS = {"CLKI": "input", "CE": "input", "CLKO": "output"}
FF_DIRS = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}


class Design:
    def __init__(self):
        self.ports, self.cells, self.netnames = {}, {}, {}
        self.next_bit = 2

    def bit(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.netnames[name] = {"bits": [bit], "hide_name": 0}
        return bit

    def pin(self, name):
        bit = self.bit(name)
        self.ports[name] = {"direction": "input", "bits": [bit]}
        return bit

    def register(self, name):
        q = self.bit(name)
        self.cells[name + "_reg"] = {"type": "TRELLIS_FF", "port_directions": FF_DIRS,
                                     "connections": {"CLK": ["0"], "DI": ["1"], "LSR": ["0"], "Q": [q]}}
        return q

    def buffer(self, name, source):
        out = self.bit(name + "_global")
        self.cells[name] = {"type": "DCCA", "port_directions": DCCA_DIRS,
                            "connections": {"CLKI": [source], "CE": ["1"], "CLKO": [out]}}
        return out

    def flops(self, prefix, clock, count, reset="0"):
        for index in range(count):
            q = self.bit("%s_q%d" % (prefix, index))
            self.cells["%s_ff%d" % (prefix, index)] = {
                "type": "TRELLIS_FF", "port_directions": FF_DIRS,
                "connections": {"CLK": [clock], "DI": ["0"], "LSR": [reset], "Q": [q]}}

    def save(self, path):
        doc = {"modules": {"marsala_top": {"attributes": {"top": "1"}, "ports": self.ports,
                                           "cells": self.cells, "netnames": self.netnames}}}
        with open(path, "w") as handle:
            json.dump(doc, handle)


def good():
    design = Design()
    clock = design.buffer("g_rx_clk[0].u_glb", design.pin("rgmii_rxc[0]"))
    reset = design.buffer("u_rst_global", design.register("reset_local"))
    design.flops("rx", clock, 6, reset)
    design.flops("spare", clock, 2, design.register("spare_reset"))
    return design


def too_many_logic_buffers():
    design = good()
    clock = design.netnames["g_rx_clk[0].u_glb_global"]["bits"][0]
    for index in range(8):
        reset = design.buffer("u_rst%d_global" % index, design.register("reset%d_local" % index))
        design.flops("r%d" % index, clock, 1, reset)
    return design


def pin_buffer_without_site():
    design = good()
    clock = design.buffer("g_rx_clk[1].u_glb", design.pin("rgmii_rxc[1]"))
    design.flops("rx1", clock, 6)
    return design


def unbuffered_clock():
    design = good()
    design.flops("rx1", design.pin("rgmii_rxc[1]"), 6)
    return design


def clock_without_own_name():
    design = good()
    clock = design.netnames.pop("g_rx_clk[0].u_glb_global")["bits"][0]
    design.netnames["rx_bundle"] = {"bits": [clock, design.netnames["rx_q0"]["bits"][0]], "hide_name": 0}
    return design


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name in ("good", "too_many_logic_buffers", "pin_buffer_without_site", "unbuffered_clock",
                 "clock_without_own_name"):
        globals()[name]().save(os.path.join(out, name + ".json"))


if __name__ == "__main__":
    main()
