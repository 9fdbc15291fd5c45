# Put a 1 before the power figure, which raises it far beyond any tolerance
s/"power_mw": \([0-9]\)/"power_mw": 1\1/
