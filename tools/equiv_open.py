#!/usr/bin/env python3
"""Runs eqcheck open until it prints its list of what stays open, with growing wall budgets.

usage: equiv_open.py OUTPUT JOB BUDGET[,BUDGET...] EQCHECK...

EQCHECK is the command that runs eqcheck; each attempt calls it as
'EQCHECK open --config open_BUDGET.yaml open_result_BUDGET' in the current folder, where
open_BUDGET.yaml is JOB with budget_wall_s set to that budget.

eqcheck open prints the storage cells without a partner once it has built the relation, then its
summary line "not proved in this time", and then searches on until the budget is used up. How
long it needs before the list depends on the machine: with a budget of 40 s the list came after
23 to 29 s here, and with the machine's share cut to a third it never came (exit 2, budget
exhausted). So an attempt that ends without the summary line and without ending by itself
(exit 0 or 1) is repeated with the next budget. An attempt is stopped (its whole process group)
at the summary line, since tools/equiv_spares.py reads only the list.

OUTPUT gets the answered attempt's output, then 'exit N' (eqcheck's own status) or
'exit stopped'; earlier attempts are named in a first line that holds neither. When no budget
gets an answer, OUTPUT holds the last attempt's output and its 'exit N', so the spare check that
reads it fails for want of a list. This script's own status is 0 unless it cannot run eqcheck.
"""

import os
import re
import signal
import subprocess
import sys
import time

SUMMARY = "not proved in this time"


def attempt(command, budget, job_text):
    config = "open_%d.yaml" % budget
    result = "open_result_%d" % budget
    with open(config, "w") as sink:
        sink.write(re.sub(r"(?m)^budget_wall_s:.*$", "budget_wall_s: %d" % budget, job_text))
    start = time.time()
    process = subprocess.Popen(command + ["open", "--config", config, result], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    lines = []
    summary = False
    for line in process.stdout:
        lines.append(line)
        if line.startswith(SUMMARY):
            summary = True
            break
    if summary:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=20)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        lines.append("stopped after the summary line, %.1f s into a budget of %d s\n"
                     % (time.time() - start, budget))
        lines.append("exit stopped\n")
        return True, lines
    status = process.wait()
    lines.append("exit %d\n" % status)
    return status in (0, 1), lines


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    output, job, budgets, command = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    budgets = [int(budget) for budget in budgets.split(",")]
    job_text = open(job).read()
    if not re.search(r"(?m)^budget_wall_s:", job_text):
        raise SystemExit("equiv_open: %s has no budget_wall_s line" % job)
    unanswered = []
    for budget in budgets:
        answered, lines = attempt(command, budget, job_text)
        if answered:
            break
        unanswered.append(budget)
    with open(output, "w") as sink:
        if unanswered:
            sink.write("attempts with budgets of %s s ended with no list and no summary line\n"
                       % ", ".join(str(budget) for budget in unanswered))
        sink.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
