# Damage for the area-class report's own check (make area-classes-fails): one
# fanout-repair buffer is renamed so that its name tells no purpose. The
# report must fail and name it. Run on each stage's block in memory only.
for inst in block.getInsts():
    if inst.getName().split("/")[-1].startswith("fanout"):
        inst.rename("mystery_buffer")
        break
