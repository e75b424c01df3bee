# ---------------------------------------------------------------------------
# conftest.py
# Test set-up: model import path and shared node table
# ---------------------------------------------------------------------------

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import node_table  # noqa: E402


@pytest.fixture(scope="session")
def root_dir():
    return ROOT


@pytest.fixture(scope="session")
def table():
    return node_table.NodeTable()
