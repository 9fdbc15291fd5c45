# A bench run that the 850 MHz descriptions lack
s/"+test=stream",/"+test=stream",\n      "+test=extra_run",/
