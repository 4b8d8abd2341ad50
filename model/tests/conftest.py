# Test configuration

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def pytest_addoption(parser):
    parser.addoption("--slow", action="store_true", help="run the long runs too")


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: long run, left out unless --slow is given")


def pytest_collection_modifyitems(config, items):
    if config.getoption("--slow"):
        return
    skip = pytest.mark.skip(reason="long run, needs --slow")
    for item in items:
        if "slow" in item.keywords:
            item.add_marker(skip)
