"""Sign-off endpoint slacks"""

import glob
import os


def fact_files(run, corners):
    """The run's fact files of the corners named, as (mode, corner, path)."""
    paths = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv")))
    found = []
    for path in paths:
        mode, corner = path.split(os.sep)[-3:-1]
        if corner in corners:
            found.append((mode, corner, path))
    return found


def read_ends(path, kind):
    """Slack of every endpoint for kind max (setup) or min (hold), with its startpoint, and the worst slack."""
    ends = []
    worst = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind:
                if len(fields) != 7:
                    raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
                ends.append((float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "worst" and fields[1] == kind:
                worst = float(fields[2])
    if not ends or worst is None:
        raise ValueError("%s: no %s slack" % (path, kind))
    return ends, worst
