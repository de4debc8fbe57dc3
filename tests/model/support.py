"""Shared set-up of the model tests: the model's folder on the path and one simulation per bench run."""

import functools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bench_runs  # noqa: E402


@functools.lru_cache(maxsize=None)
def simulated(name):
    """The bench run of that name, simulated once with its trace."""
    run = bench_runs.BUILDERS[name]()
    run.simulate()
    return run
