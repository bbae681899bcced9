# derivative cqm_2k: compare targets
