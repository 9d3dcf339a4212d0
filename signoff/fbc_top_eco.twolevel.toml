# cells of the release 1.0 top that the ECO's sweep removed, by the names that the first run printed
[frozen]
except = ["_24250_", "_26207_", "_26209_", "_26210_", "_26211_", "_26212_", "_26213_", "_26214_", "_26215_", "_26216_", "_26217_", "_27211_", "rebuffer1533", "rebuffer1536", "rebuffer1537"]
reason = "the old merge of the error causes into the D input of sts_error, and the gates and buffers that fed only that merge, drive nothing once the register takes the new cone"
