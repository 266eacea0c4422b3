# deliberate fault: the slow model's clock to output at desp_ready is 0.094 ns late, the
# amount that the 20 fF output load added when a model counted it twice
import re
import sys

path = f"{sys.argv[1]}/rake_func_slow.lib"
text = open(path).read()
start = text.index('pin("desp_ready")')
end = text.index("\n    pin(", start)
pin = text[start:end]
for table in ("cell_rise", "cell_fall"):
    at = pin.index(f"{table}(")
    values = re.compile(r'values\("([^"]*)"\)').search(pin, at)
    late = ",".join(f"{float(value) + 0.094:.5f}" for value in values.group(1).split(","))
    pin = pin[:values.start(1)] + late + pin[values.end(1):]
open(path, "w").write(text[:start] + pin + text[end:])
