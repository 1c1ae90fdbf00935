# release 3.0, the 1.6 GHz grade: the core period in ps, the one setting that its mode files take
set core_period_ps 625
