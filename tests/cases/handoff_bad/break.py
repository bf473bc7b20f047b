#!/usr/bin/env python3
"""Copies of good hand-off views, each with one planted fault, for scripts/check_handoff.py."""

import os
import re
import shutil
import sys

good, root = sys.argv[1], sys.argv[2]
if not os.path.isfile(os.path.join(good, "tenon_cwf.lef")):
    sys.exit("break: no hand-off views in %s" % good)


def copy_views(fault):
    folder = os.path.join(root, fault)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(good):
        os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(folder, name))
    return folder


def rewrite(folder, name, change):
    path = os.path.join(folder, name)
    text = open(path).read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        sys.exit("break: %s unchanged in %s" % (name, folder))
    open(path, "w").write(changed)


# two east pins of the pass-through bus swapped in the LEF
def swap(text):
    return re.sub(r"pt_out_data\[(5|9)\]", lambda match: "pt_out_data[%s]" % ("9" if match.group(1) == "5" else "5"), text)


rewrite(copy_views("swapped_pin"), "tenon_cwf.lef", swap)


# the setup arc of pix_valid taken out of the slow model
def drop_setup(text):
    pin = text.index('pin("pix_valid")')
    arc = text.index("timing_type : setup_rising", pin)
    start = text.rindex("timing()", pin, arc)
    end = text.index("\n      }\n", arc) + len("\n      }\n")
    return text[:start].rstrip(" ") + text[end:]


rewrite(copy_views("missing_arc"), "tenon_cwf_ss.lib", drop_setup)


# the fast model written in a session that also held the slow corner
rewrite(copy_views("slow_fast_model"), "tenon_cwf_ff.lib",
        lambda text: open(os.path.join(good, "tenon_cwf_ss.lib")).read().replace("tenon_cwf_ss", "tenon_cwf_ff"))
