# deliberate fault: the slow model's setup of desp_valid is cut by 0.3 ns
import re
import sys

path = f"{sys.argv[1]}/rake_func_slow.lib"
text = open(path).read()
pin = text.index('pin("desp_valid")')
setup = text.index("timing_type : setup_rising;", pin)
values = re.compile(r'values\("(-?[0-9.]+)"\)')
for _ in range(2):
    match = values.search(text, setup)
    text = text[:match.start(1)] + f"{float(match.group(1)) - 0.3:.5f}" + text[match.end(1):]
    setup = match.end()
open(path, "w").write(text)
