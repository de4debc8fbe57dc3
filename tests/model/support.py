"""Shared set-up of the model tests: the model's folder on the path and one simulation per bench run and grade."""

import functools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bench_runs  # noqa: E402
import parts  # noqa: E402
from grades import G142  # noqa: E402


@functools.lru_cache(maxsize=None)
def simulated(name, grade=G142):
    """The bench run of that name at the grade, simulated once with its trace."""
    run = bench_runs.build(name, grade)
    run.simulate()
    return run


@functools.lru_cache(maxsize=None)
def part(name):
    """The bench part of that name, simulated once with its host and its trace."""
    built = parts.BUILDERS[name]()
    built.host_run = simulated(built.host)
    built.simulate(keep_trace=True)
    return built
