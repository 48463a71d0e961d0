import pathlib
import re
import sys

PREFIX = "old_"

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
files = sorted(source.glob("*.sv"))
texts = {path.name: path.read_text() for path in files}

modules = set()
packages = set()
for text in texts.values():
    modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    packages.update(re.findall(r"^\s*package\s+(\w+)", text, flags=re.M))
if "lens_deconv" not in modules:
    sys.exit(f"rename_modules: no module lens_deconv in {source}")

# declarations, instances (name, optional parameters, instance name) and package references
declared = 0
for name, text in texts.items():
    for module in modules:
        text, count = re.subn(rf"^(\s*module\s+){module}\b", rf"\g<1>{PREFIX}{module}", text, flags=re.M)
        declared += count
        text = re.sub(rf"^(\s*){module}(\s*(#|\w+\s*\())", rf"\g<1>{PREFIX}{module}\2", text, flags=re.M)
    for package in packages:
        text, count = re.subn(rf"^(\s*package\s+){package}\b", rf"\g<1>{PREFIX}{package}", text, flags=re.M)
        declared += count
        text = re.sub(rf"\b{package}::", f"{PREFIX}{package}::", text)
    (target / name).write_text(text)

if declared != len(modules) + len(packages):
    sys.exit(f"rename_modules: {declared} declarations renamed for {len(modules) + len(packages)} names")
print(f"rename_modules: {len(modules) + len(packages)} names in {source} prefixed {PREFIX}")
