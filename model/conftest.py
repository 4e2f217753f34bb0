# Puts rdo_model on the import path of the tests
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
