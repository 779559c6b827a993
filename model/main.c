/* Model driver */

#include <stdio.h>
#include <string.h>

#include "cases.h"

static int usage(void)
{
    fprintf(stderr, "usage: dpd_model test [--corrupt NAME] | dpd_model cases DIRECTORY\n");
    return 2;
}

int main(int argc, char **argv)
{
    if (argc >= 2 && strcmp(argv[1], "test") == 0) {
        if (argc == 2)
            return run_tests(NULL);
        if (argc == 4 && strcmp(argv[2], "--corrupt") == 0)
            return run_tests(argv[3]);
        return usage();
    }
    if (argc == 3 && strcmp(argv[1], "cases") == 0)
        return write_cases(argv[2]);
    return usage();
}
