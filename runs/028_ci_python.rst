028 CI's model tests in a Python with pytest
=============================================

The landing of release 1.5 (commit d218db8) failed CI with exit code 1 after
1,005 s. ``make ci`` had passed every step; the model tests then failed at
once with ``No module named pytest``. The first ``python3`` on that
machine's ``PATH`` was a Python 3.11.7 without pytest. ``.ci/run`` tested
that interpreter, installed ``python3-pytest`` and ``python3-numpy`` with
apt-get, which installs them for ``/usr/bin/python3`` only, and then ran
``python3 -m pytest`` in the same interpreter as before.

Change (commit ba2c328, ``.ci/run`` only): the script installs the two
packages with apt-get only when neither ``python3`` nor ``/usr/bin/python3``
imports both, then runs the model tests in the first of those two that does.
Where neither does, it tries pip for ``python3`` and otherwise stops with
``ci: no Python with pytest and numpy`` and exit code 1. It prints the
interpreter that it chose. No design, constraint, flow or sign-off file
changed, so release run 027's results stand for the release's sources
(commit cfd52f8).

Runs
----

- ``env HOME=<empty folder> bash .ci/run`` from a fresh clone of ba2c328,
  with an empty build folder and nothing else running: exit 0 in 893 s
  (15 minutes), ``ci: all steps passed``. The model tests ran in
  ``/usr/bin/python3`` (3.13.5), since this machine's ``python3`` (3.11.7)
  has no pytest, as on the CI machine: 146 passed in 528 s. Every ``make
  ci`` step printed the same results as on the CI machine's failed run.
- Bad input: the package section of ``.ci/run`` alone, with ``python3`` and
  the second candidate both a Python 3.11.7 environment without pytest or
  pip, and no apt-get on ``PATH``: it printed ``ci: no Python with pytest
  and numpy`` and exited 1.

Not run: CI on the CI machine itself, which runs on this landing; apt-get's
install step (this machine's ``/usr/bin/python3`` already had both
packages, so the script skipped it).
