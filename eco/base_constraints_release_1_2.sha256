# base_constraints_release_1_2.sha256 : constraint digest of release 1.2
# Written once from commit 96cef28, file by file:
#   git show 96cef28:constraints/FILE | sha256sum
cf4c49ba69a64bfc2149f368ebdeddff30cb6909a719f0d6a521770ac7c6a870  func.sdc
0c8c9e5622f88a729de4ab63eab15c19deab31f56188e9df1d881c925fe432f1  shift.sdc
